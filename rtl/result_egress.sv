// Result drain: reads each finished token out of the output accumulators, four beats per word.
module result_egress (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_clear,
  input  logic             scan_en,

  // TOKENS FROM THE DOWN ENGINE
  input  logic             tok_valid,
  input  logic             tok_flag,
  input  logic             tok_empty,
  output logic             tok_ready,

  // ACCUMULATOR READS
  output logic             drain_ren,
  output logic [6:0]       drain_raddr,
  output logic             drain_busy,
  input  logic [3:0][63:0] acc_rdata,

  // RESULTS
  output logic [63:0]      res_tdata,
  output logic             res_tuser,
  output logic             res_tvalid,
  output logic             res_tlast,
  input  logic             res_tready
);

  // CLOCKS
  logic control_enable;
  logic control_clk;
  logic region_enable;
  logic region_clk;
  logic hold_clk;
  logic result_clk;
  logic skid_clk;

  // READ SIDE
  logic       read_active;
  logic       read_active_next;
  logic       read_flag;
  logic       read_empty;
  logic [7:0] read_word;       // next word to request, 128 when all are requested
  logic       request_one;
  logic       request_last;
  logic       staged;          // a requested word waits in the accumulator read registers
  logic       staged_last;
  logic       read_done;
  logic       zero_word;

  // HOLD REGISTER AND OUTPUT
  logic             hold_valid;
  logic             hold_valid_next;
  logic             hold_zero;
  logic             hold_flag;
  logic             hold_last;
  logic [1:0]       hold_beat;
  logic [3:0][63:0] hold_data;
  logic             hold_free;
  logic             send;

  // RESULT PORT STAGE
  logic        out_free;
  logic        result_load;
  logic        skid_load;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_user;
  logic        skid_last;
  logic [63:0] beat_data;
  logic        beat_last;
  logic             copy;
  logic             fill_zero;
  logic             accept;

  // CLOCK GATES
  assign control_enable = rst || port_clear || tok_valid || read_active || hold_valid || res_tvalid || skid_valid;

  clock_gate u_cg_control (
    .clk     (clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge clk) begin
    region_enable <= rst || read_active_next || hold_valid_next;
  end

  clock_gate u_cg_region (
    .clk     (clk),
    .enable  (region_enable),
    .scan_en (scan_en),
    .gclk    (region_clk)
  );

  clock_gate u_cg_hold (
    .clk     (region_clk),
    .enable  (copy),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  // The result register and the skid register are loaded on res_tready, the
  // only place where that input meets logic. Everything before them works
  // from the registered skid state.
  assign out_free    = !res_tvalid || res_tready;
  assign result_load = out_free && (skid_valid || send);
  assign skid_load   = send && res_tvalid && !res_tready;

  clock_gate u_cg_result (
    .clk     (clk),
    .enable  (result_load || rst),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  clock_gate u_cg_skid (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  // BEAT SELECT
  assign send      = hold_valid && !skid_valid;
  assign hold_free = !hold_valid || (send && hold_beat == 2'd3);
  assign beat_data = hold_zero ? 64'd0 : hold_data[hold_beat];
  assign beat_last = hold_last && (hold_beat == 2'd3);

  // HOLD REFILL
  // A requested word stays in the accumulator read registers until the hold
  // register frees, because no pass reads the accumulators during a drain.
  assign accept    = tok_valid && tok_ready;
  assign copy      = staged && hold_free;
  assign zero_word = read_active && read_empty && !read_word[7];
  assign fill_zero = zero_word && hold_free;

  // READ REQUESTS
  // One request is outstanding at a time. Its data is in the read registers
  // three cycles after drain_ren, one for the down engine's port register and
  // two for the wrapper.
  logic request_pending_1;
  logic request_pending_2;
  logic pending_last_1;
  logic pending_last_2;

  assign request_one  = read_active && !read_empty && !read_word[7]
                     && !drain_ren && !request_pending_1 && !request_pending_2
                     && (!staged || copy);
  assign request_last = read_word[6:0] == 7'd127;
  assign read_done    = read_active && read_word[7]
                     && !drain_ren && !request_pending_1 && !request_pending_2
                     && (!staged || copy);

  always_comb begin
    read_active_next = read_active;
    if (accept)
      read_active_next = 1'b1;
    else if (read_done)
      read_active_next = 1'b0;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      read_active       <= 1'b0;
      tok_ready         <= 1'b1;
      drain_ren         <= 1'b0;
      request_pending_1 <= 1'b0;
      request_pending_2 <= 1'b0;
      staged            <= 1'b0;
    end else begin
      read_active       <= read_active_next;
      tok_ready         <= !read_active_next;
      drain_ren         <= request_one;
      request_pending_1 <= drain_ren;
      request_pending_2 <= request_pending_1;
      if (request_pending_2)
        staged <= 1'b1;
      else if (copy)
        staged <= 1'b0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (accept) begin
      read_flag  <= tok_flag;
      read_empty <= tok_empty;
      read_word  <= 8'd0;
    end else if (request_one || fill_zero) begin
      read_word <= read_word + 8'd1;
    end
    if (request_one) begin
      drain_raddr    <= read_word[6:0];
      pending_last_1 <= request_last;
    end
    pending_last_2 <= pending_last_1;
    if (request_pending_2)
      staged_last <= pending_last_2;
  end

  assign drain_busy = read_active && !read_empty;

  // HOLD REGISTER
  always_comb begin
    hold_valid_next = hold_valid;
    if (copy || fill_zero)
      hold_valid_next = 1'b1;
    else if (send && hold_beat == 2'd3)
      hold_valid_next = 1'b0;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge control_clk) begin
    if (copy || fill_zero) begin
      hold_zero <= fill_zero;
      hold_flag <= read_flag;
      hold_last <= fill_zero ? (read_word[6:0] == 7'd127) : staged_last;
      hold_beat <= 2'd0;
    end else if (send) begin
      hold_beat <= hold_beat + 2'd1;
    end
  end

  always_ff @(posedge hold_clk) begin
    hold_data <= acc_rdata;
  end

  // RESULT PORT
  always_ff @(posedge control_clk) begin
    if (rst || port_clear) begin
      res_tvalid <= 1'b0;
    end else if (out_free) begin
      res_tvalid <= skid_valid || send;
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (res_tready)
        skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_user <= hold_flag;
    skid_last <= beat_last;
  end

  always_ff @(posedge result_clk) begin
    res_tdata <= skid_valid ? skid_data : beat_data;
  end

  always_ff @(posedge result_clk) begin
    if (rst) begin
      res_tuser <= 1'b0;
      res_tlast <= 1'b0;
    end else begin
      res_tuser <= skid_valid ? skid_user : hold_flag;
      res_tlast <= skid_valid ? skid_last : beat_last;
    end
  end

endmodule
