`timescale 1ns/1ps

module fetch_latency_tb;
  import vffn_model::*;
  import vffn_scenarios::*;

  localparam int LATENCIES[4] = '{200, 233, 240, 250};
  localparam int SLOTS = 4;
  localparam int PASS_CYCLES = 128;         // up or down pass of one survivor
  localparam int SLOT_TERMS = 279;          // slot life besides the fetch latency
  localparam int GROUPS = 4;
  localparam int SKIP = 16;                 // requests before the measured window
  localparam int WINDOW = 96;               // request spacings measured
  // One cycle more in the slot life moves the figure by a quarter cycle beyond full rate, so
  // the tolerance stays below that.
  localparam real TOLERANCE = 0.1;          // cycles a survivor
  localparam int RESET_CYCLES = 16;
  localparam int STALL_LIMIT = 10000;
  localparam real PERIOD = 1.0;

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

  plan    traffic;
  bit     running;
  int     latency;
  longint cycle;
  int     errors;
  int     stall;

  int     act_index;
  int     wgt_packet;
  int     wgt_beat;
  int     row_request;
  int     row_beat;
  int     fabric_request[$];
  longint fabric_due[$];
  int     requests;
  longint request_cycle[$];
  int     result_beats;
  int     slots_used;
  int     slots_peak;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d, latency %0d: %s", cycle, latency, message);
    if (errors >= 5)
      $fatal(1, "FETCH LATENCY FAIL after %0d errors", errors);
  endfunction

  // TRAFFIC
  // Every neuron survives, so the survivor queue stays full and the gate engine waits on it.
  // Requests then wait only for a slot credit, and their spacing is that of the sparse engines
  // or of the four slots, whichever is longer. At exactly 8 survivors a group the queue can run
  // dry at a group end and the gate engine's rate would mix into the figure.
  // The configuration beat carries zeros in its reserved bits, so row_cap stays 0 on any release.
  function automatic plan all_survive_plan(int seed);
    rng r = new(seed);
    builder b = new($sformatf("fetch_latency_%0d", seed), r);
    config_t c = make_config(1000, 12, 12, 6, GROUPS - 1);
    b.p.add_config(c);
    b.pending = c;
    void'(b.token(per_group(r, GROUPS * LANES, LANES)));
    return b.finish();
  endfunction

  // MONITOR

  function automatic void check_result();
    token_result t = traffic.tokens[0];
    logic [63:0] expected;
    if (result_beats >= RESULT_BEATS) begin
      fail("result beat after the last");
      return;
    end
    expected = {t.y[2 * result_beats + 1], t.y[2 * result_beats]};
    if (res_tdata !== expected || res_tuser !== t.flag || res_tlast !== (result_beats == RESULT_BEATS - 1))
      fail($sformatf("result beat %0d: %h user %b last %b, expected %h user %b", result_beats, res_tdata,
                     res_tuser, res_tlast, expected, t.flag));
    result_beats++;
  endfunction

  function automatic void check_request();
    if (requests >= traffic.requests.size())
      fail($sformatf("request for neuron %0d with none expected", req_index));
    else if (req_index !== 12'(traffic.requests[requests].neuron))
      fail($sformatf("request %0d: neuron %0d, expected %0d", requests, req_index,
                     traffic.requests[requests].neuron));
    request_cycle.push_back(cycle);
    fabric_request.push_back(requests);
    fabric_due.push_back(cycle + latency);
    requests++;
  endfunction

  // CLOCK EDGE

  always @(posedge clk) begin
    bit act_hs;
    bit wgt_hs;
    bit row_hs;
    bit req_hs;
    bit res_hs;
    packet_t p;
    cycle++;
    act_hs = (act_tvalid & act_tready) === 1'b1;
    wgt_hs = (wgt_tvalid & wgt_tready) === 1'b1;
    row_hs = (row_tvalid & row_tready) === 1'b1;
    req_hs = (req_valid & req_ready) === 1'b1;
    res_hs = (res_tvalid & res_tready) === 1'b1;

    if (running) begin
      if (res_hs)
        check_result();
      if (req_hs)
        check_request();

      // slots in use, from the handshake to the credit coming back
      slots_used += int'(req_hs) - int'(dut.u_row_request.slot_free === 1'b1);
      if (slots_used > slots_peak)
        slots_peak = slots_used;

      if (act_hs || wgt_hs || row_hs || req_hs || res_hs)
        stall = 0;
      else if (++stall > STALL_LIMIT)
        $fatal(1, "FETCH LATENCY FAIL no transfer for %0d cycles at latency %0d (%0d requests, %0d result beats)",
               STALL_LIMIT, latency, requests, result_beats);

      // activations and configuration
      if (act_hs)
        act_index++;
      if (act_index < traffic.act.size()) begin
        act_tdata <= traffic.act[act_index].data;
        act_tuser <= traffic.act[act_index].user;
        act_tlast <= traffic.act[act_index].last;
      end
      act_tvalid <= act_index < traffic.act.size();

      // gate weights
      if (wgt_hs) begin
        wgt_beat++;
        if (wgt_beat == traffic.weights[wgt_packet].beats) begin
          wgt_packet++;
          wgt_beat = 0;
        end
      end
      if (wgt_packet < traffic.weights.size()) begin
        p = traffic.weights[wgt_packet];
        wgt_tdata <= traffic.designs[p.source].weight_beat(p.index, wgt_beat);
        wgt_tlast <= wgt_beat == p.beats - 1;
      end
      wgt_tvalid <= wgt_packet < traffic.weights.size();

      // Rows go out back to back in request order. A row is put on the port on the edge before
      // it is due, so that its first beat is taken exactly the fetch latency after the request.
      if (row_hs) begin
        row_beat++;
        if (row_beat == traffic.rows[row_request].beats)
          row_request = -1;
      end
      if (row_request < 0 && fabric_request.size() > 0 && cycle + 1 >= fabric_due[0]) begin
        row_request = fabric_request.pop_front();
        void'(fabric_due.pop_front());
        row_beat = 0;
      end
      if (row_request >= 0) begin
        p = traffic.rows[row_request];
        row_tdata <= traffic.designs[p.source].row_beat(p.index, row_beat);
        row_tlast <= row_beat == p.beats - 1;
      end
      row_tvalid <= row_request >= 0;
    end
  end

  // MEASUREMENT

  // The window spans a multiple of four spacings, because with the slots limiting, the four
  // spacings of one slot turn need not be equal.
  task automatic run_latency(int index, output real measured, output int peak);
    traffic = all_survive_plan(index + 1);
    latency = LATENCIES[index];

    rst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD * 0.25);
    rst_n = 1;

    running = 1;
    stall = 0;
    act_index = 0;
    wgt_packet = 0;
    wgt_beat = 0;
    row_request = -1;
    row_beat = 0;
    fabric_request.delete();
    fabric_due.delete();
    requests = 0;
    request_cycle.delete();
    result_beats = 0;
    slots_used = 0;
    slots_peak = 0;
    while (result_beats < RESULT_BEATS)
      @(negedge clk);
    repeat (300) @(negedge clk);
    running = 0;
    act_tvalid = 0;
    wgt_tvalid = 0;
    row_tvalid = 0;

    if (requests != traffic.requests.size())
      fail($sformatf("%0d requests, expected %0d", requests, traffic.requests.size()));
    if (fabric_request.size() > 0 || row_request >= 0)
      fail("rows still to send after the last result");
    measured = requests > SKIP + WINDOW ?
               real'(request_cycle[SKIP + WINDOW] - request_cycle[SKIP]) / real'(WINDOW) : 0.0;
    peak = slots_peak;
  endtask

  initial begin
    real measured;
    real derived;
    int peak;
    bit good;
    int failed;

    clk = 0;
    rst_n = 1;
    wgt_tdata = '0;
    wgt_tvalid = 0;
    wgt_tlast = 0;
    req_ready = 1;
    row_tdata = '0;
    row_tvalid = 0;
    row_tlast = 0;
    act_tdata = '0;
    act_tuser = 0;
    act_tvalid = 0;
    act_tlast = 0;
    res_tready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    running = 0;
    failed = 0;

    fork
      forever #(PERIOD / 2.0) clk = ~clk;
    join_none

    $display("every neuron of a %0d-neuron token survives, %0d slots, spacing of requests %0d to %0d",
             GROUPS * LANES, SLOTS, SKIP, SKIP + WINDOW);
    $display("cycles a survivor derived as the longer of %0d and (L + %0d) / %0d, tolerance %0.2f", PASS_CYCLES,
             SLOT_TERMS, SLOTS, TOLERANCE);
    $display("latency  slot life  slots used  cycles a survivor  derived  survivors a group  verdict");
    for (int i = 0; i < $size(LATENCIES); i++) begin
      run_latency(i, measured, peak);
      derived = real'(LATENCIES[i] + SLOT_TERMS) / real'(SLOTS);
      if (derived < PASS_CYCLES)
        derived = PASS_CYCLES;
      good = measured > 0.0 && measured <= derived + TOLERANCE && measured >= derived - TOLERANCE &&
             peak == SLOTS && errors == 0;
      if (!good)
        failed++;
      $display("%7d  %9d  %10d  %17.2f  %7.2f  %17.2f  %s", LATENCIES[i], LATENCIES[i] + SLOT_TERMS, peak,
               measured, derived, measured > 0.0 ? real'(GROUP_BEATS) / measured : 0.0, good ? "pass" : "FAIL");
    end
    $display("");

    if (failed > 0)
      $fatal(1, "FETCH LATENCY FAIL %0d of %0d latencies", failed, $size(LATENCIES));
    $display("FETCH LATENCY PASS");
    $finish;
  end

endmodule
