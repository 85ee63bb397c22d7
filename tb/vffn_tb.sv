`timescale 1ns/1ps

module vffn_tb;
  import vffn_model::*;
  import vffn_scenarios::*;

  localparam int SLOT_HOLD = 1500;          // cycles after a row's last beat before its slot counts as free
  localparam int STALL_LIMIT = 10000;       // cycles without any transfer while work is pending
  localparam longint CYCLE_LIMIT = 3000000;
  localparam int IDLE_CYCLES = 20000;
  localparam int ERROR_LIMIT = 5;
  localparam int STRAY = -2;                // row_request while stray row beats are sent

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

  // BENCH STATE

  real    period_ns;
  string  test;
  int     seed;
  plans_t epochs;
  plan    current;
  plan    next_plan;
  rng     traffic;
  longint cycle;
  int     errors;

  bit hold;                   // every valid high, for a reset in mid-traffic
  int reset_edge;             // rising edges since rst_n fell
  int release_edge;           // rising edges since rst_n rose
  bit live;                   // checks on the outputs are active

  // drivers
  bit     act_on;
  int     act_index;
  bit     wgt_on;
  int     wgt_packet;
  int     wgt_beat;
  bit     row_on;
  int     row_request;
  int     row_beat;
  int     fabric_request[$];
  longint fabric_due[$];

  // monitors
  int          res_token;
  int          res_beat;
  longint      res_done_cycle[$];
  int          req_count;
  framer       wgt_frame;
  framer       row_frame;
  int          groups_done;
  int          rows_done;
  longint      row_done_cycle[$];
  bit          res_pending;
  logic [65:0] res_held;
  bit          req_pending;
  logic [11:0] req_held;
  int          stall;
  bit          latency_wait;
  int          latency_age;
  int          latency_group;
  int          latency_checks;

  bit          idle_watch;
  logic [98:0] idle_outputs;

  // REPORTING

  function automatic void abort(string message);
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL %s: %s", test, message);
    $fatal(1, "%s", message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
      $fatal(1, "stopped after %0d errors", errors);
    end
  endfunction

  function automatic bit finished();
    return current != null && res_token == current.tokens.size() && req_count == current.requests.size();
  endfunction

  function automatic logic [98:0] outputs();
    return {wgt_tready, req_index, req_valid, row_tready, act_tready, res_tdata, res_tuser, res_tvalid,
            res_tlast, scan_out};
  endfunction

  // EPOCHS

  function automatic void start_epoch();
    current = next_plan;
    hold = 0;
    act_on = 0;
    act_index = 0;
    wgt_on = 0;
    wgt_packet = 0;
    wgt_beat = 0;
    row_on = 0;
    row_request = current.stray_beats > 0 ? STRAY : -1;
    row_beat = 0;
    fabric_request.delete();
    fabric_due.delete();
    res_token = 0;
    res_beat = 0;
    res_done_cycle.delete();
    req_count = 0;
    wgt_frame.clear();
    row_frame.clear();
    groups_done = 0;
    rows_done = 0;
    row_done_cycle.delete();
    res_pending = 0;
    req_pending = 0;
    stall = 0;
    latency_wait = 0;
  endfunction

  // Slots that may still be taken: rows not yet sent in full, and rows sent less than SLOT_HOLD
  // cycles ago. The block frees a slot only when the row's down pass ends, which the bench cannot see.
  function automatic int busy_slots();
    int busy = req_count - rows_done;
    for (int r = rows_done - 1; r >= 0; r--) begin
      if (cycle - row_done_cycle[r] >= SLOT_HOLD)
        break;
      busy++;
    end
    return busy;
  endfunction

  // CHECKS

  function automatic void check_quiet();
    if ({wgt_tready, row_tready, act_tready, req_valid, res_tvalid} !== 5'b0)
      fail($sformatf("ready or valid high during reset (edge %0d after fall, %0d after rise): wgt %b row %b act %b req %b res %b",
                     reset_edge, release_edge, wgt_tready, row_tready, act_tready, req_valid, res_tvalid));
  endfunction

  function automatic void check_result();
    token_result t;
    logic [63:0] expected;
    if (res_token >= current.tokens.size()) begin
      fail($sformatf("result beat with no token outstanding (data %h)", res_tdata));
      return;
    end
    t = current.tokens[res_token];
    expected = {t.y[2 * res_beat + 1], t.y[2 * res_beat]};
    if (res_tdata !== expected)
      fail($sformatf("token %0d beat %0d: result %h, expected %h", res_token, res_beat, res_tdata, expected));
    if (res_tuser !== t.flag)
      fail($sformatf("token %0d beat %0d: res_tuser %b, expected %b", res_token, res_beat, res_tuser, t.flag));
    if (res_tlast !== (res_beat == RESULT_BEATS - 1))
      fail($sformatf("token %0d beat %0d: res_tlast %b", res_token, res_beat, res_tlast));
    res_beat++;
    if (res_beat == RESULT_BEATS) begin
      $display("token %0d of %s done at cycle %0d: %0d survivors, flag %0d", res_token, current.name,
               cycle, t.survivors.size(), t.flag);
      res_done_cycle.push_back(cycle);
      res_token++;
      res_beat = 0;
    end
  endfunction

  function automatic void check_request();
    if (req_count >= current.requests.size()) begin
      fail($sformatf("request for neuron %0d with none expected", req_index));
    end else if (req_index !== 12'(current.requests[req_count].neuron)) begin
      fail($sformatf("request %0d: neuron %0d, expected %0d of token %0d", req_count, req_index,
                     current.requests[req_count].neuron, current.requests[req_count].token));
    end
    fabric_request.push_back(req_count);
    fabric_due.push_back(cycle + traffic.range(current.latency_min, current.latency_max));
    req_count++;

    // filler rows for rows lost to two framing errors in a row
    if (req_count == current.requests.size())
      for (int r = req_count; r < current.rows.size(); r++) begin
        fabric_request.push_back(r);
        fabric_due.push_back(fabric_due[fabric_due.size() - 1]);
      end
  endfunction

  // With an empty survivor queue and a free slot, req_valid rises within 8 cycles of the last weight
  // beat of a group that has a survivor.
  function automatic void group_end();
    group_t g;
    if (groups_done < current.groups.size()) begin
      g = current.groups[groups_done];
      if (current.latency_rule && g.survivors > 0 && req_count == g.requests_before && busy_slots() < 4) begin
        latency_wait = 1;
        latency_age = 0;
        latency_group = groups_done;
        latency_checks++;
      end
    end
    groups_done++;
  endfunction

  function automatic void monitor(bit wgt_hs, bit row_hs, bit req_hs, bit res_hs);
    frame_event_t e;

    if ($isunknown({wgt_tready, row_tready, act_tready, req_valid, res_tvalid}))
      fail("unknown value on a ready or valid output");

    // result stream
    if (res_pending && (res_tvalid !== 1'b1 || {res_tdata, res_tuser, res_tlast} !== res_held))
      fail("result beat changed or withdrawn before res_tready");
    res_pending = res_tvalid === 1'b1 && res_tready !== 1'b1;
    res_held = {res_tdata, res_tuser, res_tlast};
    if (res_hs)
      check_result();

    // requests
    if (req_pending && (req_valid !== 1'b1 || req_index !== req_held))
      fail("request changed or withdrawn before req_ready");
    req_pending = req_valid === 1'b1 && req_ready !== 1'b1;
    req_held = req_index;
    if (latency_wait) begin
      latency_age++;
      if (req_valid === 1'b1)
        latency_wait = 0;
      else
        request_latency: assert (latency_age < 9)
          else fail($sformatf("no request within 8 cycles of the end of group %0d (token %0d group %0d)",
                              latency_group, current.groups[latency_group].token,
                              current.groups[latency_group].group));
    end
    if (req_hs)
      check_request();

    // weight groups and row packets, framed as the block frames them
    if (wgt_hs) begin
      e = wgt_frame.beat(wgt_tlast, 0);
      if (e.complete)
        group_end();
    end
    if (row_hs && row_request != STRAY) begin
      e = row_frame.beat(row_tlast, 0);
      if (e.complete) begin
        rows_done++;
        row_done_cycle.push_back(cycle);
      end
    end
    if (req_count - rows_done > 4)
      fail($sformatf("%0d requests outstanding", req_count - rows_done));

    // nothing may move while idle
    if (idle_watch && outputs() !== idle_outputs)
      fail($sformatf("output changed while idle: %h, was %h", outputs(), idle_outputs));

    if (wgt_hs || row_hs || req_hs || res_hs || (act_tvalid && act_tready) || finished())
      stall = 0;
    else if (++stall > STALL_LIMIT)
      abort($sformatf("watchdog: no transfer for %0d cycles (tokens %0d of %0d, requests %0d of %0d)",
                     STALL_LIMIT, res_token, current.tokens.size(), req_count, current.requests.size()));
  endfunction

  // DRIVERS

  // A stream that holds a beat keeps it into the reset, the others offer junk.
  task automatic drive(bit act_hs, bit wgt_hs, bit row_hs);
    act_beat_t a;
    packet_t p;
    logic [255:0] junk;

    if (rst_n !== 1'b1 || hold) begin
      junk = junk256(traffic.next(), 1);
      if (hold && (act_tvalid !== 1'b1 || act_hs)) begin
        act_tdata <= junk[63:0];
        act_tuser <= junk[64];
        act_tlast <= junk[65];
      end
      if (hold && (wgt_tvalid !== 1'b1 || wgt_hs)) begin
        wgt_tdata <= junk256(traffic.next(), 2);
        wgt_tlast <= junk[66];
      end
      if (hold && (row_tvalid !== 1'b1 || row_hs)) begin
        row_tdata <= junk[255:128];
        row_tlast <= junk[67];
      end
      act_tvalid <= hold;
      wgt_tvalid <= hold;
      row_tvalid <= hold;
      req_ready <= hold;
      res_tready <= hold;
      return;
    end

    // activations and configuration
    if (act_hs) begin
      act_index++;
      act_on = 0;
    end
    if (!act_on && act_index < current.act.size() && row_request != STRAY &&
        traffic.percent(current.valid_percent)) begin
      a = current.act[act_index];
      act_tdata <= a.data;
      act_tuser <= a.user;
      act_tlast <= a.last;
      act_on = 1;
    end
    act_tvalid <= act_on;

    // gate weights
    if (wgt_hs) begin
      wgt_beat++;
      if (wgt_beat == current.weights[wgt_packet].beats) begin
        wgt_packet++;
        wgt_beat = 0;
      end
      wgt_on = 0;
    end
    if (!wgt_on && wgt_packet < current.weights.size() && traffic.percent(current.valid_percent)) begin
      p = current.weights[wgt_packet];
      if (wgt_beat < GROUP_BEATS)
        wgt_tdata <= current.designs[p.source].weight_beat(p.index, wgt_beat);
      else
        wgt_tdata <= junk256(current.designs[p.source].uid + p.index, wgt_beat);
      wgt_tlast <= p.last && wgt_beat == p.beats - 1;
      wgt_on = 1;
    end
    wgt_tvalid <= wgt_on;

    // rows, in request order after the fabric latency
    if (row_hs) begin
      row_beat++;
      if (row_request == STRAY ? row_beat == current.stray_beats : row_beat == current.rows[row_request].beats)
        row_request = -1;
      row_on = 0;
    end
    if (row_request == STRAY && !row_on) begin
      junk = junk256(cycle, 3);
      row_tdata <= junk[127:0];
      row_tlast <= row_beat == current.stray_beats - 1;
      row_on = 1;
    end
    if (row_request < 0 && fabric_request.size() > 0 && cycle + 1 >= fabric_due[0]) begin
      row_request = fabric_request.pop_front();
      void'(fabric_due.pop_front());
      row_beat = 0;
    end
    if (!row_on && row_request >= 0 && traffic.percent(current.valid_percent)) begin
      p = current.rows[row_request];
      junk = junk256(current.designs[p.source].uid + p.index, row_beat);
      if (row_beat < ROW_BEATS)
        row_tdata <= current.designs[p.source].row_beat(p.index, row_beat);
      else
        row_tdata <= junk[127:0];
      row_tlast <= p.last && row_beat == p.beats - 1;
      row_on = 1;
    end
    row_tvalid <= row_on;

    req_ready <= traffic.percent(current.ready_percent);
    res_tready <= traffic.percent(current.ready_percent);
  endtask

  // CLOCK EDGE

  always @(posedge clk) begin
    bit act_hs;
    bit wgt_hs;
    bit row_hs;
    bit req_hs;
    bit res_hs;
    cycle++;
    act_hs = (act_tvalid & act_tready) === 1'b1;
    wgt_hs = (wgt_tvalid & wgt_tready) === 1'b1;
    row_hs = (row_tvalid & row_tready) === 1'b1;
    req_hs = (req_valid & req_ready) === 1'b1;
    res_hs = (res_tvalid & res_tready) === 1'b1;

    // Transfers on the first three edges of a reset are discarded, from the fourth on none may complete.
    if (rst_n !== 1'b1) begin
      reset_edge++;
      release_edge = 0;
      live = 0;
      if (reset_edge >= 4)
        check_quiet();
    end else if (reset_edge > 0) begin
      release_edge++;
      check_quiet();
      if (release_edge == 1)
        start_epoch();
      if (release_edge == 2) begin
        reset_edge = 0;
        live = 1;
      end
    end else if (live) begin
      monitor(wgt_hs, row_hs, req_hs, res_hs);
    end

    drive(act_hs, wgt_hs, row_hs);
    if (cycle > CYCLE_LIMIT)
      abort("cycle limit reached");
  end

  // SEQUENCE

  task automatic apply_reset(plan next, int cycles);
    real phase;
    @(negedge clk);
    hold = 1;
    next_plan = next;
    @(posedge clk);
    phase = period_ns * (0.1 + 0.8 * real'(traffic.range(0, 1000)) / 1000.0);
    #(phase);
    rst_n = 0;
    #(period_ns * cycles);
    rst_n = 1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_live();
    do
      @(negedge clk);
    while (!live);
  endtask

  task automatic wait_finished();
    do
      @(negedge clk);
    while (!finished());
  endtask

  task automatic wait_reset_point(plan p);
    longint start = cycle;
    case (p.reset_kind)
      RESET_AT_CYCLE:
        while (cycle - start < p.reset_at)
          @(negedge clk);
      RESET_IN_ROWS:
        while (!(row_request >= 0 && row_beat > 20 && req_count >= p.reset_at))
          @(negedge clk);
      RESET_IN_RESULT:
        while (!(res_token == 2 && res_beat >= p.reset_at))
          @(negedge clk);
      default:
        fail("epoch without a reset point");
    endcase
    $display("reset in %s at cycle %0d: %0d requests, token %0d beat %0d", p.name, cycle, req_count,
             res_token, res_beat);
  endtask

  // Steady-state spacing of tokens: from the last result beat of the second token to that of the last,
  // over the groups of the tokens in between.
  function automatic void report_throughput();
    int groups = 0;
    longint span;
    longint tenths;
    for (int t = 2; t < current.tokens.size(); t++)
      groups += int'(current.tokens[t].cfg.groups) + 1;
    span = res_done_cycle[res_done_cycle.size() - 1] - res_done_cycle[1];
    tenths = (span * 10 + groups / 2) / groups;
    $display("FIGURE cycles_per_group %0d.%0d", tenths / 10, tenths % 10);
  endfunction

  initial begin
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
    errors = 0;
    hold = 0;
    reset_edge = 0;
    release_edge = 0;
    live = 0;
    act_on = 0;
    wgt_on = 0;
    row_on = 0;
    row_request = -1;
    req_count = 0;
    res_token = 0;
    res_beat = 0;
    rows_done = 0;
    groups_done = 0;
    latency_wait = 0;
    latency_checks = 0;
    idle_watch = 0;
    stall = 0;
    current = null;
    wgt_frame = new(GROUP_BEATS);
    row_frame = new(ROW_BEATS);

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    traffic = new(seed + 1000);
    epochs = build(test, seed);
    if (epochs.size() == 0) begin
      $display("BENCH FAIL unknown test %s", test);
      $fatal(1, "unknown test %s", test);
    end
    $display("test %s, seed %0d, period %0.3f ns, %0d tokens in the first plan", test, seed, period_ns,
             epochs[0].tokens.size());

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // power-up reset
    next_plan = epochs[0];
    #(period_ns * 0.25);
    rst_n = 0;
    #(period_ns * 20);
    rst_n = 1;

    foreach (epochs[i]) begin
      wait_live();
      if (i + 1 < epochs.size()) begin
        wait_reset_point(epochs[i]);
        apply_reset(epochs[i + 1], 16);
      end else begin
        wait_finished();
      end
    end

    if (test == "idle") begin
      wait_cycles(64);
      idle_outputs = outputs();
      idle_watch = 1;
      $display("FIGURE idle_from_ns %0d", longint'($realtime));
      wait_cycles(IDLE_CYCLES);
      idle_watch = 0;
      $display("FIGURE idle_to_ns %0d", longint'($realtime));
    end

    // late or extra outputs
    wait_cycles(300);

    if (test == "workload")
      report_throughput();
    if (current.latency_rule)
      $display("request latency checked at %0d of %0d group ends", latency_checks, current.groups.size());
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
