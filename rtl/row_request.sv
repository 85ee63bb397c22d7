// Row requests: issues queued survivors on req_ against four slot credits and passes descriptors on.
module row_request (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_clear,
  input  logic        scan_en,

  // QUEUE HEAD
  input  logic        head_offered,
  input  logic        head_end_in,
  input  logic        head_flag_in,
  input  logic [11:0] head_index_in,
  input  logic [7:0]  head_gate_in,
  input  logic [4:0]  head_up_shift_in,
  input  logic [4:0]  head_hid_shift_in,
  output logic        head_take,
  input  logic        select_busy,

  // ROW REQUEST PORT
  output logic [11:0] req_index,
  output logic        req_valid,
  input  logic        req_ready,

  // SURVIVOR DESCRIPTORS
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic        desc_end,
  output logic [7:0]  desc_gate,
  output logic [4:0]  desc_up_shift,
  output logic [4:0]  desc_hid_shift,
  output logic        desc_flag,

  // SLOT CREDITS
  input  logic        slot_free
);

  localparam logic [2:0] SLOTS = 3'd4;

  logic busy;

  // REGION CLOCK
  logic region_enable;
  logic region_clk;

  always_ff @(posedge clk) begin
    region_enable <= rst || select_busy || busy;
  end

  clock_gate u_cg_region (
    .clk     (clk),
    .enable  (region_enable),
    .scan_en (scan_en),
    .gclk    (region_clk)
  );

  // HANDSHAKE CLOCK
  // The port clear opens this gate directly, not through the registered region
  // enable, so the handshake register clears on the first edge after the clear
  // whatever state the region gate powered up in.
  logic ready_clk;

  clock_gate u_cg_ready (
    .clk     (clk),
    .enable  (rst || port_clear || region_enable),
    .scan_en (scan_en),
    .gclk    (ready_clk)
  );

  // HEAD
  logic        head_valid;
  logic        head_end;
  logic        head_flag;
  logic [11:0] head_index;
  logic [7:0]  head_gate;
  logic [4:0]  head_up_shift;
  logic [4:0]  head_hid_shift;
  logic [2:0]  credits;

  logic handshake;
  logic can_raise;
  logic raise;
  logic push_end;
  logic head_clk;

  assign handshake = req_valid && req_ready;
  assign head_take = region_enable && !head_valid && head_offered;

  // Only a transfer lowers desc_ready, so with no descriptor pending it stays high
  // until the descriptor of this request has gone.
  assign can_raise = desc_ready && !desc_valid && (credits != 3'd0);
  assign raise     = can_raise && !req_valid
                     && (head_take ? !head_end_in : (head_valid && !head_end));
  assign push_end  = head_valid && head_end && !desc_valid && !req_valid;

  clock_gate u_cg_head (
    .clk     (region_clk),
    .enable  (head_take),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_end       <= head_end_in;
    head_flag      <= head_flag_in;
    head_index     <= head_index_in;
    head_gate      <= head_gate_in;
    head_up_shift  <= head_up_shift_in;
    head_hid_shift <= head_hid_shift_in;
  end

  always_ff @(posedge region_clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (head_take)
      head_valid <= 1'b1;
    else if (handshake || push_end)
      head_valid <= 1'b0;
  end

  // REQUEST PORT
  always_ff @(posedge ready_clk) begin
    if (rst || port_clear)
      req_valid <= 1'b0;
    else if (handshake)
      req_valid <= 1'b0;
    else if (raise)
      req_valid <= 1'b1;
  end

  always_ff @(posedge region_clk) begin
    if (rst)
      req_index <= '0;
    else if (raise)
      req_index <= head_take ? head_index_in : head_index;
  end

  always_ff @(posedge region_clk) begin
    if (rst)
      credits <= SLOTS;
    else
      credits <= credits - 3'(handshake) + 3'(slot_free);
  end

  // DESCRIPTORS
  logic desc_load;
  logic desc_clk;

  assign desc_load = handshake || push_end;

  // The gate opens on the pending request rather than on req_ready, to keep the input
  // pin away from a clock gate enable.
  clock_gate u_cg_desc (
    .clk     (region_clk),
    .enable  (req_valid || push_end),
    .scan_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (desc_load) begin
      desc_end       <= head_end;
      desc_gate      <= head_end ? 8'd0 : head_gate;
      desc_up_shift  <= head_up_shift;
      desc_hid_shift <= head_hid_shift;
      desc_flag      <= head_end && head_flag;
    end
  end

  always_ff @(posedge region_clk) begin
    if (rst)
      desc_valid <= 1'b0;
    else if (desc_load)
      desc_valid <= 1'b1;
    else if (desc_ready)
      desc_valid <= 1'b0;
  end

  assign busy = head_valid || req_valid || desc_valid || (credits != SLOTS);

endmodule
