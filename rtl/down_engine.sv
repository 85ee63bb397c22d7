// Down projection: scales each down row by its hidden value into the output accumulators.
module down_engine (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // HIDDEN VALUES
  input  logic             hid_valid,
  input  logic             hid_end,
  input  logic [7:0]       hid_value,
  input  logic [1:0]       hid_slot,
  input  logic             hid_flag,
  output logic             hid_ready,

  // ROW BUFFER
  input  logic [3:0][7:0]  slot_len,
  output logic             dn_rd_valid,
  output logic [1:0]       dn_rd_slot,
  output logic [6:0]       dn_rd_word,
  input  logic [1:0][63:0] dn_buf_rdata,
  output logic             slot_free,

  // OUTPUT ACCUMULATORS
  output logic [3:0]       acc_ren,
  output logic [3:0][6:0]  acc_raddr,
  input  logic [3:0][63:0] acc_rdata,
  output logic [3:0]       acc_wen,
  output logic [3:0][6:0]  acc_waddr,
  output logic [3:0][63:0] acc_wdata,

  // DRAIN
  output logic             tok_valid,
  output logic             tok_flag,
  output logic             tok_empty,
  input  logic             tok_ready,
  input  logic             drain_ren,
  input  logic [6:0]       drain_raddr,
  input  logic             drain_busy
);

  localparam int QUEUE_DEPTH = 4;

  // CLOCKS
  logic control_enable;
  logic control_clk;
  logic region_enable;
  logic region_clk;
  logic queue_clk;
  logic partial_clk;
  logic product_clk;
  logic sum_clk;

  // HIDDEN VALUE QUEUE
  logic [QUEUE_DEPTH-1:0]      queue_end;
  logic [QUEUE_DEPTH-1:0][7:0] queue_value;
  logic [QUEUE_DEPTH-1:0][1:0] queue_slot;
  logic [QUEUE_DEPTH-1:0]      queue_flag;
  logic [1:0]                  queue_read;
  logic [1:0]                  queue_write;
  logic [2:0]                  queue_count;
  logic [2:0]                  queue_count_next;
  logic                        push;
  logic                        pop;
  logic                        head_valid;
  logic                        head_end;
  logic [7:0]                  head_value;
  logic [1:0]                  head_slot;
  logic                        head_flag;

  // PASS STATE
  logic       pass_active;
  logic [6:0] pass_word;
  logic [1:0] pass_slot;
  logic [7:0] pass_value;
  logic [7:0] pass_len;
  logic       pass_first;
  logic       first_pending;   // next survivor opens a token
  logic [7:0] drain_ptr;       // words the drain has read of the previous token
  logic       word_allowed;
  logic       issue;
  logic       pass_ending;
  logic       start_pass;
  logic       deliver;
  logic       pipe_empty;

  // PIPELINE
  logic       s1_valid;
  logic [6:0] s1_word;
  logic [7:0] s1_value;
  logic       s1_first;
  logic       s1_zero;
  logic       s2_valid;
  logic [6:0] s2_word;
  logic [7:0] s2_value;
  logic       s2_first;
  logic       s2_zero;
  logic       s3_valid;
  logic       s3_first;
  logic [6:0] s3_word;

  // Per-lane copies of the stage 3 controls, to keep the fanout of each one small
  (* keep *) logic [7:0][7:0] lane_value;
  (* keep *) logic [7:0]      lane_zero;
  (* keep *) logic [7:0]      lane_parity;
  logic       s4_valid;
  logic [6:0] s4_word;
  logic       s4_first;
  logic       s5_valid;
  logic [6:0] s5_word;
  logic       s5_first;

  // DATAPATH
  logic [7:0][7:0]              down_byte;
  logic [7:0][11:0]             partial_low;    // hidden value times the low down nibble
  logic [7:0][11:0]             partial_high;   // hidden value times the high down nibble
  logic [7:0][15:0]             product;
  logic                         read_enable;
  logic [6:0]                   read_addr;
  logic                         write_enable;
  logic [6:0]                   write_addr;
  logic [3:0][63:0]             write_data;
  logic [3:0][63:0]             sum;

  // CLOCK GATES
  assign control_enable = rst
                        || hid_valid
                        || head_valid
                        || pass_active
                        || !pipe_empty
                        || read_enable
                        || drain_ren
                        || tok_valid
                        || slot_free;

  clock_gate u_cg_control (
    .clk     (clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  clock_gate u_cg_queue (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  // Region enable is registered one cycle ahead of the stages it feeds
  always_ff @(posedge clk) begin
    region_enable <= rst || s2_valid || s3_valid || s4_valid;
  end

  clock_gate u_cg_region (
    .clk     (clk),
    .enable  (region_enable),
    .scan_en (scan_en),
    .gclk    (region_clk)
  );

  clock_gate u_cg_partial (
    .clk     (region_clk),
    .enable  (s3_valid),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  clock_gate u_cg_product (
    .clk     (region_clk),
    .enable  (s4_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  clock_gate u_cg_sum (
    .clk     (region_clk),
    .enable  (s5_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  // QUEUE
  assign push       = hid_valid && hid_ready;
  assign head_valid = queue_count != 3'd0;
  assign head_end   = queue_end[queue_read];
  assign head_value = queue_value[queue_read];
  assign head_slot  = queue_slot[queue_read];
  assign head_flag  = queue_flag[queue_read];

  always_ff @(posedge queue_clk) begin
    queue_end[queue_write]   <= hid_end;
    queue_value[queue_write] <= hid_value;
    queue_slot[queue_write]  <= hid_slot;
    queue_flag[queue_write]  <= hid_flag;
  end

  always_comb begin
    queue_count_next = queue_count;
    if (push && !pop)
      queue_count_next = queue_count + 3'd1;
    else if (pop && !push)
      queue_count_next = queue_count - 3'd1;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      hid_ready   <= 1'b1;
    end else begin
      if (push)
        queue_write <= queue_write + 2'd1;
      if (pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count_next;
      hid_ready   <= queue_count_next < 3'(QUEUE_DEPTH);
    end
  end

  // ISSUE
  // A token's first pass writes without reading, so it only has to trail the
  // drain of the previous token. Later passes read, and wait until the drain
  // has taken its last word out of the read registers.
  assign pipe_empty = !(s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || write_enable);

  always_comb begin
    word_allowed = pass_first ? ({1'b0, pass_word} < drain_ptr) : !drain_busy;
    issue        = pass_active && word_allowed;
    pass_ending  = issue && (pass_word == 7'd127);
    start_pass   = head_valid && !head_end && (!pass_active || pass_ending);
    deliver      = head_valid && head_end && !pass_active && pipe_empty && !tok_valid && tok_ready;
    pop          = start_pass || deliver;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      pass_active   <= 1'b0;
      first_pending <= 1'b1;
      drain_ptr     <= 8'd128;
      tok_valid     <= 1'b0;
      slot_free     <= 1'b0;
    end else begin
      if (start_pass)
        pass_active <= 1'b1;
      else if (pass_ending)
        pass_active <= 1'b0;

      if (deliver)
        first_pending <= 1'b1;
      else if (start_pass)
        first_pending <= 1'b0;

      // An empty token drains zeros without reading, so its successor need not wait
      if (deliver)
        drain_ptr <= first_pending ? 8'd128 : 8'd0;
      else if (drain_ren)
        drain_ptr <= drain_ptr + 8'd1;

      tok_valid <= deliver;
      slot_free <= s1_valid && (s1_word == 7'd127);
    end
  end

  always_ff @(posedge control_clk) begin
    if (deliver) begin
      tok_flag  <= head_flag;
      tok_empty <= first_pending;
    end
  end

  always_ff @(posedge control_clk) begin
    if (start_pass) begin
      pass_word  <= 7'd0;
      pass_slot  <= head_slot;
      pass_value <= head_value;
      pass_len   <= slot_len[head_slot];
      pass_first <= first_pending;
    end else if (issue) begin
      pass_word <= pass_word + 7'd1;
    end
  end

  // PIPELINE CONTROL
  always_ff @(posedge control_clk) begin
    if (rst) begin
      s1_valid     <= 1'b0;
      s2_valid     <= 1'b0;
      s3_valid     <= 1'b0;
      s4_valid     <= 1'b0;
      s5_valid     <= 1'b0;
      dn_rd_valid  <= 1'b0;
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      s1_valid     <= issue;
      s2_valid     <= s1_valid;
      s3_valid     <= s2_valid;
      s4_valid     <= s3_valid;
      s5_valid     <= s4_valid;
      dn_rd_valid  <= issue && ({1'b0, pass_word} < pass_len);
      read_enable  <= (s2_valid && !s2_first) || drain_ren;
      write_enable <= s5_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    if (issue) begin
      s1_word    <= pass_word;
      s1_value   <= pass_value;
      s1_first   <= pass_first;
      s1_zero    <= {1'b0, pass_word} >= pass_len;
      dn_rd_slot <= pass_slot;
      dn_rd_word <= pass_word;
    end
    if (s1_valid) begin
      s2_word  <= s1_word;
      s2_value <= s1_value;
      s2_first <= s1_first;
      s2_zero  <= s1_zero;
    end
    if (s2_valid) begin
      s3_word     <= s2_word;
      s3_first    <= s2_first;
      lane_value  <= {8{s2_value}};
      lane_zero   <= {8{s2_zero}};
      lane_parity <= {8{s2_word[0]}};
    end
    if (s3_valid) begin
      s4_word  <= s3_word;
      s4_first <= s3_first;
    end
    if (s4_valid) begin
      s5_word  <= s4_word;
      s5_first <= s4_first;
    end
  end

  // Drain reads share the accumulator read port, never in the same cycle as a pass read
  always_ff @(posedge control_clk) begin
    if ((s2_valid && !s2_first) || drain_ren)
      read_addr <= drain_ren ? drain_raddr : s2_word;
  end

  // LANES
  // Each product is split at the down nibble into two partial products, since
  // a whole 8x8 multiply after the read mux does not fit one cycle. The
  // partial product registers load only with row data, so a lane waiting for
  // its row holds still.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      down_byte[lane] = lane_zero[lane] ? 8'd0 : dn_buf_rdata[lane_parity[lane]][8 * lane +: 8];
    end
  end

  always_ff @(posedge partial_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      partial_low[lane]  <= {{4{lane_value[lane][7]}}, lane_value[lane]} * {8'd0, down_byte[lane][3:0]};
      partial_high[lane] <= {{4{lane_value[lane][7]}}, lane_value[lane]}
                          * {{8{down_byte[lane][7]}}, down_byte[lane][7:4]};
    end
  end

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      product[lane] <= {{4{partial_low[lane][11]}}, partial_low[lane]} + {partial_high[lane], 4'd0};
    end
  end

  // READ-MODIFY-WRITE
  // Lane 2m goes to the low half of accumulator m, lane 2m+1 to its high half.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      sum[lane / 2][32 * (lane % 2) +: 32] = (s5_first ? 32'd0 : acc_rdata[lane / 2][32 * (lane % 2) +: 32])
                                           + {{16{product[lane][15]}}, product[lane]};
    end
  end

  always_ff @(posedge sum_clk) begin
    write_addr <= s5_word;
    write_data <= sum;
  end

  // ACCUMULATOR PORTS
  assign acc_ren   = {4{read_enable}};
  assign acc_raddr = {4{read_addr}};
  assign acc_wen   = {4{write_enable}};
  assign acc_waddr = {4{write_addr}};
  assign acc_wdata = write_data;

  // The pass and drain schedules must never meet on the read port
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(s2_valid && !s2_first && drain_ren));
  end

endmodule
