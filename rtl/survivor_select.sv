// Survivor selection: threshold mask, one survivor a cycle, gate requantization and the survivor queue.
module survivor_select (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // GROUP RESULT
  input  logic [31:0]       above,
  input  logic [31:0][31:0] snapshot,
  input  logic              snapshot_load,
  input  logic [6:0]        group_number,
  input  logic [4:0]        group_gate_shift,
  input  logic [4:0]        group_up_shift,
  input  logic [4:0]        group_hid_shift,
  input  logic              group_token_last,
  input  logic              group_flag,
  output logic              mask_busy,
  input  logic              engine_busy,

  // QUEUE HEAD
  output logic              out_valid,
  output logic              out_end,
  output logic              out_flag,
  output logic [11:0]       out_index,
  output logic [7:0]        out_gate,
  output logic [4:0]        out_up_shift,
  output logic [4:0]        out_hid_shift,
  input  logic              out_take,

  output logic              busy
);

  localparam int DEPTH = 32;
  localparam int ENTRY = 32;
  localparam int SIDE  = 24;        // entry without the gate value

  // REGION CLOCK
  logic region_enable;
  logic region_clk;

  always_ff @(posedge clk) begin
    region_enable <= rst || engine_busy || busy;
  end

  clock_gate u_cg_region (
    .clk     (clk),
    .enable  (region_enable),
    .scan_en (scan_en),
    .gclk    (region_clk)
  );

  // MASK AND PICK
  logic [31:0] mask;
  logic        end_pending;
  logic [5:0]  reserved;            // queue entries plus entries still in the pipeline
  logic        space;
  logic        pick_survivor;
  logic        pick_end;
  logic        pick;
  logic [31:0] lowest;
  logic [4:0]  lowest_lane;
  logic [31:0] lowest_value;

  assign space         = reserved < 6'(DEPTH);
  assign pick_survivor = (mask != '0) && space;
  assign pick_end      = (mask == '0) && end_pending && space;
  assign pick          = pick_survivor || pick_end;
  assign lowest        = mask & (~mask + 32'd1);

  always_comb begin
    lowest_lane  = '0;
    lowest_value = '0;
    for (int i = 0; i < 32; i++) begin
      if (lowest[i])
        lowest_lane = lowest_lane | 5'(i);
      lowest_value = lowest_value | (snapshot[i] & {32{lowest[i]}});
    end
  end

  logic mask_pending;

  assign mask_pending = (mask != '0) || end_pending;

  // Registered for timing. It lags the mask by a cycle, which only delays the stall
  // release, because a new mask cannot load near the end of the next group.
  always_ff @(posedge region_clk) begin
    if (rst)
      mask_busy <= 1'b0;
    else
      mask_busy <= mask_pending;
  end

  always_ff @(posedge region_clk) begin
    if (rst) begin
      mask        <= '0;
      end_pending <= 1'b0;
    end else if (snapshot_load) begin
      mask        <= above;
      end_pending <= group_token_last;
    end else if (pick_survivor) begin
      mask <= mask & ~lowest;
    end else if (pick_end) begin
      end_pending <= 1'b0;
    end
  end

  // PICK REGISTER
  logic        pick_clk;
  logic        stage0_valid;
  logic [31:0] stage0_value;
  logic [4:0]  stage0_shift;
  logic [SIDE-1:0] stage0_side;

  clock_gate u_cg_pick (
    .clk     (region_clk),
    .enable  (pick),
    .scan_en (scan_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    stage0_value <= lowest_value;
    stage0_shift <= group_gate_shift;
    stage0_side  <= {pick_end, group_flag, group_number, lowest_lane, group_up_shift,
                     group_hid_shift};
  end

  // REQUANTIZATION
  logic             requant_enable;
  logic             requant_clk;
  logic             stage1_valid;
  logic             stage2_valid;
  logic [SIDE-1:0]  stage1_side;
  logic [SIDE-1:0]  stage2_side;
  logic [7:0]       gate_value;

  assign requant_enable = stage0_valid || stage1_valid;

  clock_gate u_cg_requant (
    .clk     (region_clk),
    .enable  (requant_enable),
    .scan_en (scan_en),
    .gclk    (requant_clk)
  );

  requant u_requant (
    .clk    (requant_clk),
    .enable (1'b1),
    .value  (stage0_value),
    .shift  (stage0_shift),
    .result (gate_value)
  );

  always_ff @(posedge requant_clk) begin
    stage1_side <= stage0_side;
    stage2_side <= stage1_side;
  end

  always_ff @(posedge region_clk) begin
    if (rst) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage0_valid <= pick;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // QUEUE
  logic [ENTRY-1:0] result_entry;
  logic [ENTRY-1:0] queue [DEPTH];
  logic [4:0]       write_pointer;
  logic [4:0]       read_pointer;
  logic [5:0]       count;
  logic             bypass;
  logic             queue_write;
  logic             queue_read;
  logic [ENTRY-1:0] head_entry;

  assign result_entry = {stage2_side[23:10], gate_value, stage2_side[9:0]};
  assign bypass       = out_take && (count == '0);
  assign queue_write  = stage2_valid && !bypass;
  assign queue_read   = out_take && (count != '0);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [ENTRY-1:0] entry;

    clock_gate u_cg_entry (
      .clk     (region_clk),
      .enable  (queue_write && (write_pointer == 5'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= result_entry;
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge region_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      reserved      <= '0;
    end else begin
      if (queue_write)
        write_pointer <= write_pointer + 5'd1;
      if (queue_read)
        read_pointer <= read_pointer + 5'd1;
      count    <= count + 6'(queue_write) - 6'(queue_read);
      reserved <= reserved + 6'(pick) - 6'(out_take);
    end
  end

  // The first survivor passes an empty queue
  assign head_entry = (count != '0) ? queue[read_pointer] : result_entry;

  assign out_valid     = (count != '0) || stage2_valid;
  assign out_end       = head_entry[31];
  assign out_flag      = head_entry[30];
  assign out_index     = head_entry[29:18];
  assign out_gate      = head_entry[17:10];
  assign out_up_shift  = head_entry[9:5];
  assign out_hid_shift = head_entry[4:0];

  assign busy = mask_pending || stage0_valid || stage1_valid || stage2_valid || (count != '0);

endmodule
