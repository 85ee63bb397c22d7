// Up projection: dot product of each up row with the activation copy, then the hidden value.
module up_engine (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // SURVIVOR DESCRIPTORS
  input  logic             head_valid,
  input  logic             head_end,
  input  logic [7:0]       head_gate,
  input  logic [4:0]       head_up_shift,
  input  logic [4:0]       head_hid_shift,
  input  logic             head_flag,
  input  logic [1:0]       head_slot,
  output logic             head_pop,

  // ROW SLOTS
  input  logic [3:0]       slot_done,
  input  logic [3:0][7:0]  slot_len,
  input  logic [3:0]       slot_flag,
  input  logic [1:0]       fill_slot,
  input  logic [7:0]       fill_count,
  output logic             up_rd_valid,
  output logic [1:0]       up_rd_slot,
  output logic [6:0]       up_rd_word,
  input  logic [1:0][63:0] up_buf_rdata,

  // UP COPY
  output logic             upcopy_free,
  input  logic             upcopy_write,
  input  logic [6:0]       upcopy_addr,
  input  logic [63:0]      upcopy_data,
  input  logic             upcopy_done,
  output logic             act_up_ce,
  output logic             act_up_we,
  output logic [6:0]       act_up_addr,
  output logic [63:0]      act_up_wdata,
  input  logic [63:0]      act_up_rdata,

  // HIDDEN VALUES
  output logic             hid_valid,
  output logic             hid_end,
  output logic [7:0]       hid_value,
  output logic [1:0]       hid_slot,
  output logic             hid_flag,
  input  logic             hid_ready
);

  // CLOCKS
  logic control_enable;
  logic control_clk;
  logic region_enable;
  logic region_clk;
  logic partial_clk;
  logic tree_1_clk;
  logic tree_2_clk;
  logic tree_3_clk;
  logic accumulate_clk;
  logic hidden_clk;

  // PASS STATE
  logic       pass_active;
  logic [6:0] pass_word;
  logic [1:0] pass_slot;
  logic [7:0] pass_gate;
  logic [4:0] pass_up_shift;
  logic [4:0] pass_hid_shift;
  logic       token_flag;
  logic       tail_busy;        // a survivor is between its last word and the output

  logic       done;
  logic [7:0] length;
  logic [7:0] filled;
  logic       readable;
  logic       rest_zero;
  logic       word_last;
  logic       issue;
  logic       issue_real;
  logic       pass_ending;
  logic       start_pass;
  logic       finish_token;
  logic       pipe_any;

  // PIPELINE
  logic       s1_valid;
  logic       s1_real;
  logic       s1_first;
  logic       s1_last;
  logic       s2_valid;
  logic       s2_real;
  logic       s2_first;
  logic       s2_last;
  logic       s2_parity;
  logic       s3_valid;
  logic       s3_real;
  logic       s3_first;
  logic       s3_last;
  (* keep *) logic [7:0] lane_parity;   // per-lane copies of the read parity
  logic       s4_valid;
  logic       s4_real;
  logic       s4_first;
  logic       s4_last;
  logic       s5_valid;
  logic       s5_real;
  logic       s5_first;
  logic       s5_last;
  logic       s6_valid;
  logic       s6_real;
  logic       s6_first;
  logic       s6_last;
  logic       s7_valid;
  logic       s7_first;
  logic       s7_last;
  logic [6:0] tail_stage;       // up requant, gate product, hidden requant, output

  // TAIL PARAMETERS
  logic [7:0] tail_gate;
  logic [4:0] tail_up_shift;
  logic [4:0] tail_hid_shift;
  logic [1:0] tail_slot;

  // DATAPATH
  logic [7:0][7:0]   up_byte;
  logic [7:0][11:0]  partial_low;    // up byte times the low activation nibble
  logic [7:0][11:0]  partial_high;   // up byte times the high activation nibble
  logic [3:0][16:0]  pair_sum;
  logic [1:0][17:0]  tree_2;
  logic [18:0]       tree_3;
  logic [31:0]       up_sum;
  logic [31:0]       up_base;
  logic [7:0]        up_value;
  logic [11:0]       gate_up_low;
  logic [11:0]       gate_up_high;
  logic [15:0]       gate_up;
  logic [7:0]        hidden;
  logic              act_read;

  // CLOCK GATES
  assign pipe_any = s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || s7_valid;

  assign control_enable = rst
                        || upcopy_done
                        || (head_valid && !upcopy_free)
                        || pass_active
                        || pipe_any
                        || tail_busy
                        || hid_valid;

  clock_gate u_cg_control (
    .clk     (clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  // Registered one cycle ahead of the partial product stage and everything after it
  always_ff @(posedge clk) begin
    region_enable <= rst || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || s7_valid
                  || (tail_stage[5:0] != 6'd0);
  end

  clock_gate u_cg_region (
    .clk     (clk),
    .enable  (region_enable),
    .scan_en (scan_en),
    .gclk    (region_clk)
  );

  clock_gate u_cg_partial (
    .clk     (region_clk),
    .enable  (s3_real),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  clock_gate u_cg_tree_1 (
    .clk     (region_clk),
    .enable  (s4_real),
    .scan_en (scan_en),
    .gclk    (tree_1_clk)
  );

  clock_gate u_cg_tree_2 (
    .clk     (region_clk),
    .enable  (s5_real),
    .scan_en (scan_en),
    .gclk    (tree_2_clk)
  );

  clock_gate u_cg_tree_3 (
    .clk     (region_clk),
    .enable  (s6_valid),
    .scan_en (scan_en),
    .gclk    (tree_3_clk)
  );

  clock_gate u_cg_accumulate (
    .clk     (region_clk),
    .enable  (s7_valid),
    .scan_en (scan_en),
    .gclk    (accumulate_clk)
  );

  clock_gate u_cg_hidden (
    .clk     (region_clk),
    .enable  (tail_stage[5:0] != 6'd0),
    .scan_en (scan_en),
    .gclk    (hidden_clk)
  );

  // ROW AVAILABILITY
  // The up pass follows the write pointer of the slot being filled. Once the
  // slot is complete, the words past its length are zero and end the pass.
  always_comb begin
    done      = slot_done[pass_slot];
    length    = slot_len[pass_slot];
    filled    = (fill_slot == pass_slot) ? fill_count : 8'd0;
    readable  = done ? ({1'b0, pass_word} < length) : ({1'b0, pass_word} < filled);
    rest_zero = done && ({1'b0, pass_word} >= length);
    word_last = (pass_word == 7'd127) || rest_zero;
  end

  // ISSUE
  // The last word of a pass waits until the previous survivor has left the
  // tail, so one set of tail registers serves every survivor.
  always_comb begin
    issue        = pass_active && (readable || rest_zero) && !(word_last && (tail_busy || hid_valid));
    issue_real   = issue && readable;
    pass_ending  = issue && word_last;
    start_pass   = head_valid && !head_end && !upcopy_free && (!pass_active || pass_ending);
    finish_token = head_valid && head_end && !upcopy_free && !pass_active && !tail_busy && !hid_valid;
    head_pop     = start_pass || finish_token;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      upcopy_free <= 1'b1;
      pass_active <= 1'b0;
      tail_busy   <= 1'b0;
      token_flag  <= 1'b0;
    end else begin
      if (finish_token)
        upcopy_free <= 1'b1;
      else if (upcopy_done)
        upcopy_free <= 1'b0;

      if (start_pass)
        pass_active <= 1'b1;
      else if (pass_ending)
        pass_active <= 1'b0;

      if (pass_ending)
        tail_busy <= 1'b1;
      else if (tail_stage[6])
        tail_busy <= 1'b0;

      if (finish_token)
        token_flag <= 1'b0;
      else if (pass_ending)
        token_flag <= token_flag || slot_flag[pass_slot];
    end
  end

  always_ff @(posedge control_clk) begin
    if (start_pass) begin
      pass_word      <= 7'd0;
      pass_slot      <= head_slot;
      pass_gate      <= head_gate;
      pass_up_shift  <= head_up_shift;
      pass_hid_shift <= head_hid_shift;
    end else if (issue) begin
      pass_word <= pass_word + 7'd1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (pass_ending) begin
      tail_gate      <= pass_gate;
      tail_up_shift  <= pass_up_shift;
      tail_hid_shift <= pass_hid_shift;
      tail_slot      <= pass_slot;
    end
  end

  // READ REQUESTS
  always_ff @(posedge control_clk) begin
    if (rst) begin
      up_rd_valid <= 1'b0;
      act_read    <= 1'b0;
    end else begin
      up_rd_valid <= issue_real;
      act_read    <= issue_real;
    end
  end

  always_ff @(posedge control_clk) begin
    if (issue_real) begin
      up_rd_slot <= pass_slot;
      up_rd_word <= pass_word;
    end
  end

  // The refresh writes and the engine reads never overlap, since the engine
  // reads only while upcopy_free is low.
  assign act_up_ce    = upcopy_write || act_read;
  assign act_up_we    = upcopy_write;
  assign act_up_addr  = upcopy_write ? upcopy_addr : up_rd_word;
  assign act_up_wdata = upcopy_data;

  // PIPELINE CONTROL
  always_ff @(posedge control_clk) begin
    if (rst) begin
      s1_valid   <= 1'b0;
      s2_valid   <= 1'b0;
      s3_valid   <= 1'b0;
      s4_valid   <= 1'b0;
      s5_valid   <= 1'b0;
      s6_valid   <= 1'b0;
      s7_valid   <= 1'b0;
      tail_stage <= '0;
    end else begin
      s1_valid   <= issue;
      s2_valid   <= s1_valid;
      s3_valid   <= s2_valid;
      s4_valid   <= s3_valid;
      s5_valid   <= s4_valid;
      s6_valid   <= s5_valid;
      s7_valid   <= s6_valid;
      tail_stage <= {tail_stage[5:0], s7_valid && s7_last};
    end
  end

  always_ff @(posedge control_clk) begin
    if (issue) begin
      s1_real  <= issue_real;
      s1_first <= pass_word == 7'd0;
      s1_last  <= word_last;
    end
    if (s1_valid) begin
      s2_real   <= s1_real;
      s2_first  <= s1_first;
      s2_last   <= s1_last;
      s2_parity <= up_rd_word[0];
    end
    if (s2_valid) begin
      s3_real   <= s2_real;
      s3_first  <= s2_first;
      s3_last     <= s2_last;
      lane_parity <= {8{s2_parity}};
    end
    if (s3_valid) begin
      s4_real  <= s3_real;
      s4_first <= s3_first;
      s4_last  <= s3_last;
    end
    if (s4_valid) begin
      s5_real  <= s4_real;
      s5_first <= s4_first;
      s5_last  <= s4_last;
    end
    if (s5_valid) begin
      s6_real  <= s5_real;
      s6_first <= s5_first;
      s6_last  <= s5_last;
    end
    if (s6_valid) begin
      s7_first <= s6_first;
      s7_last  <= s6_last;
    end
  end

  // LANES
  // Each product is split at the activation nibble into two partial products,
  // since a whole 8x8 multiply after the read mux does not fit one cycle. The
  // partial product registers load only with real row data, so a lane waiting
  // for its row holds still.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      up_byte[lane] = up_buf_rdata[lane_parity[lane]][8 * lane +: 8];
    end
  end

  always_ff @(posedge partial_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      partial_low[lane]  <= {{4{up_byte[lane][7]}}, up_byte[lane]} * {8'd0, act_up_rdata[8 * lane +: 4]};
      partial_high[lane] <= {{4{up_byte[lane][7]}}, up_byte[lane]}
                          * {{8{act_up_rdata[8 * lane + 7]}}, act_up_rdata[8 * lane + 4 +: 4]};
    end
  end

  // ADDER TREE
  always_ff @(posedge tree_1_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] <= {{5{partial_low[2 * pair][11]}}, partial_low[2 * pair]}
                      + {{1{partial_high[2 * pair][11]}}, partial_high[2 * pair], 4'd0}
                      + {{5{partial_low[2 * pair + 1][11]}}, partial_low[2 * pair + 1]}
                      + {{1{partial_high[2 * pair + 1][11]}}, partial_high[2 * pair + 1], 4'd0};
    end
  end

  always_ff @(posedge tree_2_clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      tree_2[pair] <= {pair_sum[2 * pair][16], pair_sum[2 * pair]} + {pair_sum[2 * pair + 1][16], pair_sum[2 * pair + 1]};
    end
  end

  // A word without row data enters the sum as zero
  always_ff @(posedge tree_3_clk) begin
    if (s6_real)
      tree_3 <= {tree_2[0][17], tree_2[0]} + {tree_2[1][17], tree_2[1]};
    else
      tree_3 <= '0;
  end

  // ACCUMULATOR
  assign up_base = s7_first ? 32'd0 : up_sum;

  always_ff @(posedge accumulate_clk) begin
    up_sum <= up_base + {{13{tree_3[18]}}, tree_3};
  end

  // HIDDEN VALUE
  requant u_requant_up (
    .clk    (hidden_clk),
    .enable (tail_stage[0] || tail_stage[1]),
    .value  (up_sum),
    .shift  (tail_up_shift),
    .result (up_value)
  );

  always_ff @(posedge hidden_clk) begin
    if (tail_stage[2]) begin
      gate_up_low  <= {{4{tail_gate[7]}}, tail_gate} * {8'd0, up_value[3:0]};
      gate_up_high <= {{4{tail_gate[7]}}, tail_gate} * {{8{up_value[7]}}, up_value[7:4]};
    end
    if (tail_stage[3])
      gate_up <= {{4{gate_up_low[11]}}, gate_up_low} + {gate_up_high, 4'd0};
  end

  requant u_requant_hidden (
    .clk    (hidden_clk),
    .enable (tail_stage[4] || tail_stage[5]),
    .value  ({{16{gate_up[15]}}, gate_up}),
    .shift  (tail_hid_shift),
    .result (hidden)
  );

  // OUTPUT
  always_ff @(posedge control_clk) begin
    if (rst) begin
      hid_valid <= 1'b0;
    end else if (tail_stage[6] || finish_token) begin
      hid_valid <= 1'b1;
    end else if (hid_ready) begin
      hid_valid <= 1'b0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (tail_stage[6]) begin
      hid_end   <= 1'b0;
      hid_value <= hidden;
      hid_slot  <= tail_slot;
    end else if (finish_token) begin
      hid_end   <= 1'b1;
      hid_value <= 8'd0;
      hid_slot  <= 2'd0;
    end
  end

  // The down engine reads the flag only from a token-end entry
  always_ff @(posedge control_clk) begin
    if (finish_token)
      hid_flag <= token_flag || head_flag;
  end

endmodule
