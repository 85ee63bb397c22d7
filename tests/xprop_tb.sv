`timescale 1ns/1ps

module xprop_tb;

  localparam real PERIOD = 1.0;
  localparam int RESET_CYCLES = 16;         // minimum reset length
  localparam int TOKENS = 3;
  localparam int CYCLE_LIMIT = 20000;
  localparam logic [63:0] CONFIG = {1'b0, 7'd0, 3'd0, 5'd6, 3'd0, 5'd12, 3'd0, 5'd12, 1'b0, 31'd100000};

  // PORTS

  logic         clk;
  logic         rst_n;
  logic [255:0] wgt_tdata;
  logic         wgt_tvalid;
  logic         wgt_tlast;
  logic         wgt_tready;
  logic [11:0]  req_index;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] row_tdata;
  logic         row_tvalid;
  logic         row_tlast;
  logic         row_tready;
  logic [63:0]  act_tdata;
  logic         act_tuser;
  logic         act_tvalid;
  logic         act_tlast;
  logic         act_tready;
  logic [63:0]  res_tdata;
  logic         res_tuser;
  logic         res_tvalid;
  logic         res_tlast;
  logic         res_tready;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  vffn dut (.*);

  // STATE

  int cycle;
  int checked;
  int errors;
  int reset_errors;
  int release_errors;
  int act_beat;
  int wgt_beat;
  int requests;
  int rows_sent;
  int row_beat;
  int row_due[$];
  int result_beats;
  bit released;                 // rst_n has risen after the power-up reset
  logic act_ready_seen;         // outputs of the previous cycle, which the next edge samples
  logic wgt_ready_seen;
  logic row_ready_seen;
  logic req_valid_seen;
  logic res_valid_seen;

  // The first ten of each kind are printed
  function automatic void report(string message, bit in_reset = 0);
    errors++;
    if (in_reset ? reset_errors++ < 10 : release_errors++ < 10)
      $display("ERROR %s", message);
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  // RESET WINDOW
  // From the third edge after rst_n falls until two edges after it rises, every ready and
  // valid output must be a known low.
  function automatic void check_cleared(int edge_number);
    string names[5] = '{"wgt_tready", "row_tready", "act_tready", "req_valid", "res_tvalid"};
    logic [4:0] handshake = {wgt_tready, row_tready, act_tready, req_valid, res_tvalid};
    foreach (names[i])
      if (handshake[4 - i] !== 1'b0)
        report($sformatf("reset edge %0d: %s is %b, not low", edge_number, names[i], handshake[4 - i]), 1);
  endfunction

  // CHECKS AND TRAFFIC
  // Everything runs on the falling edge, where the registered outputs are settled in a
  // netlist without delays too. A handshake at a rising edge takes the valid driven then
  // and the ready seen at the falling edge before it.

  always @(negedge clk) begin
    bit act_taken;
    bit wgt_taken;
    bit row_taken;
    if (released) begin
      cycle++;
      checked++;
      if ($isunknown(wgt_tready))
        report($sformatf("cycle %0d after release: wgt_tready unknown", cycle));
      if ($isunknown(row_tready))
        report($sformatf("cycle %0d after release: row_tready unknown", cycle));
      if ($isunknown(act_tready))
        report($sformatf("cycle %0d after release: act_tready unknown", cycle));
      if ($isunknown(req_valid))
        report($sformatf("cycle %0d after release: req_valid unknown", cycle));
      if ($isunknown(res_tvalid))
        report($sformatf("cycle %0d after release: res_tvalid unknown", cycle));
      if (req_valid === 1'b1 && $isunknown(req_index))
        report($sformatf("cycle %0d after release: req_index of a valid request unknown", cycle));
      if (res_tvalid === 1'b1 && $isunknown({res_tlast, res_tuser}))
        report($sformatf("cycle %0d after release: res_tlast or res_tuser of a valid beat unknown", cycle));

      // The first down pass of a token only writes, so no result depends on the power-up
      // contents of the output accumulators.
      if (res_tvalid === 1'b1 && $isunknown(res_tdata))
        report($sformatf("cycle %0d after release: res_tdata of a valid beat unknown", cycle));

      act_taken = act_tvalid && act_ready_seen === 1'b1;
      wgt_taken = wgt_tvalid && wgt_ready_seen === 1'b1;
      row_taken = row_tvalid && row_ready_seen === 1'b1;
      if (act_taken)
        act_beat++;
      if (wgt_taken)
        wgt_beat++;
      if (req_valid_seen === 1'b1 && req_ready) begin
        requests++;
        row_due.push_back(cycle + 20 + $urandom_range(0, 80));
      end
      if (row_taken) begin
        row_beat++;
        if (row_beat == 128) begin
          row_beat = 0;
          rows_sent++;
          void'(row_due.pop_front());
        end
      end
      if (res_valid_seen === 1'b1 && res_tready)
        result_beats++;

      // one configuration beat, then the activation packets
      if (!act_tvalid || act_taken) begin
        act_tvalid <= act_beat <= 128 * TOKENS && $urandom_range(0, 99) < 80;
        act_tuser <= act_beat == 0;
        act_tdata <= act_beat == 0 ? CONFIG : random64();
        act_tlast <= act_beat > 0 && (act_beat - 1) % 128 == 127;
      end

      // one group of 32 neurons per token
      if (!wgt_tvalid || wgt_taken) begin
        wgt_tvalid <= wgt_beat < 1024 * TOKENS && $urandom_range(0, 99) < 80;
        wgt_tdata <= {random64(), random64(), random64(), random64()};
        wgt_tlast <= wgt_beat % 1024 == 1023;
      end

      // one row per request after the fabric latency
      if (!row_tvalid || row_taken) begin
        row_tvalid <= row_due.size() > 0 && cycle >= row_due[0] && $urandom_range(0, 99) < 80;
        row_tdata <= {random64(), random64()};
        row_tlast <= row_beat == 127;
      end

      req_ready <= $urandom_range(0, 99) < 70;
      res_tready <= $urandom_range(0, 99) < 70;
    end
    act_ready_seen = act_tready;
    wgt_ready_seen = wgt_tready;
    row_ready_seen = row_tready;
    req_valid_seen = req_valid;
    res_valid_seen = res_tvalid;
  end

  // SEQUENCE

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    clk = 0;
    rst_n = 1;
    wgt_tdata = '0;
    wgt_tvalid = 0;
    wgt_tlast = 0;
    req_ready = 0;
    row_tdata = '0;
    row_tvalid = 0;
    row_tlast = 0;
    act_tdata = '0;
    act_tuser = 0;
    act_tvalid = 0;
    act_tlast = 0;
    res_tready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    cycle = 0;
    checked = 0;
    errors = 0;
    reset_errors = 0;
    release_errors = 0;
    act_beat = 0;
    wgt_beat = 0;
    requests = 0;
    rows_sent = 0;
    row_beat = 0;
    result_beats = 0;
    released = 0;

    fork
      forever #(PERIOD / 2.0) clk = ~clk;
    join_none

    // rst_n falls a quarter cycle in and rises a quarter cycle after the last of the minimum
    // count of edges. The synchronizer holds the outputs low for two more edges.
    #(PERIOD / 4.0);
    rst_n = 0;
    for (int edge_number = 1; edge_number <= RESET_CYCLES + 2; edge_number++) begin
      @(posedge clk);
      if (edge_number == RESET_CYCLES) begin
        #(PERIOD / 4.0);
        rst_n = 1;
        released = 1;
      end
      @(negedge clk);
      if (edge_number >= 3)
        check_cleared(edge_number);
    end
    $display("reset window checked on edges 3 to %0d", RESET_CYCLES + 2);

    while (result_beats < 512 * TOKENS && cycle < CYCLE_LIMIT)
      @(posedge clk);
    repeat (200) @(posedge clk);

    $display("%0d cycles checked: %0d requests, %0d rows, %0d result beats", checked, requests, rows_sent,
             result_beats);
    if (errors > 0)
      $fatal(1, "XPROP FAIL %0d unknown or raised outputs", errors);
    if (result_beats != 512 * TOKENS)
      $fatal(1, "XPROP FAIL %0d result beats of %0d, the traffic did not complete", result_beats,
             512 * TOKENS);
    if (requests == 0)
      $fatal(1, "XPROP FAIL no row request, so the sparse side was never exercised");
    $display("XPROP PASS");
    $finish;
  end

endmodule
