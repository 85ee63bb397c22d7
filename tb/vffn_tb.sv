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
  localparam int WEIGHT_HOLD_FROM = 1000;   // first beat of a group at which wgt_tready may drop
  localparam int CAP_FROM = 2;              // edge after a beat's handshake from which its cap rules a rise
  localparam int OFFER_LIMIT = 20000;       // cycles a configuration beat may be held back for its case

  // slot life past the fetch latency
  localparam int REQUEST_CYCLES = 1;        // req_valid rise to handshake
  localparam int ROW_CYCLES = ROW_BEATS - 1;  // first row beat to last
  localparam int STATUS_CYCLES = 4;         // last row beat to up pass end
  localparam int UP_TAIL_CYCLES = 14;       // up pass end to hid_valid
  localparam int HANDOFF_CYCLES = 2;        // hid_valid to down pass start
  localparam int DOWN_PASS_CYCLES = ROW_BEATS;
  localparam int FREE_CYCLES = 2;           // down pass end to the credit's return
  localparam int RAISE_CYCLES = 1;          // credit to the next req_valid rise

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
  bit          row_ready_seen;    // row_tready has risen since the reset
  int          bubble_window;     // cycles in which row_tready may still drop after a packet
  bit          bubble_used;
  int          stall_left;        // cycles of the result stall still to come
  bit          stall_done;
  longint      stall_end;

  // row cap
  typedef struct {
    longint cycle;              // edge at which the configuration beat was taken
    bit     cap;
    int     peak;               // expected most outstanding, 0 for none
    int     reached;            // most outstanding after taking a request raised under it
  } cap_step_t;

  cap_step_t   cap_steps[$];      // configuration beats of the epoch, after the reset state
  int          raise_step;        // step under which the waiting request was raised
  int          request_step[$];   // step of each request taken
  longint      request_cycle[$];  // edge at which each request was taken
  int          outstanding_then[2]; // outstanding requests one and two edges ago
  bit          req_valid_seen;
  int          offer_wait;
  bit          ready_held;        // req_ready low for a cap change around a raised request
  act_beat_t   held_case;         // configuration beat that holds it
  longint      lead_edge;         // edge at which that beat was taken
  longint      release_at;        // edge at which the held request is to be taken
  longint      rise_at;           // edge on which the next request must rise, -1 for any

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
    row_ready_seen = 0;
    bubble_window = 0;
    bubble_used = 0;
    stall_left = 0;
    stall_done = 0;
    stall_end = 0;
    cap_steps.delete();
    cap_steps.push_back('{cycle: -10, cap: 0, peak: current.reset_peak, reached: 0});
    raise_step = 0;
    request_step.delete();
    request_cycle.delete();
    outstanding_then = '{0, 0};
    req_valid_seen = 0;
    offer_wait = 0;
    ready_held = 0;
    lead_edge = -10;
    release_at = -1;
    rise_at = -1;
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

  // ROW CAP

  function automatic bit cap_now();
    return cap_steps.size() > 0 && cap_steps[$].cap;
  endfunction

  // Step under which a request rose. The bench samples before each edge, so it sees req_valid high one
  // edge after the edge on which it rose.
  function automatic int step_at(longint rise);
    for (int i = cap_steps.size() - 1; i > 0; i--)
      if (cap_steps[i].cycle + CAP_FROM <= rise)
        return i;
    return 0;
  endfunction

  function automatic void take_config(act_beat_t a);
    config_t c = decode_config(a.data);
    int outstanding = req_count - rows_done;
    if (c.row_cap != cap_now())
      $display("row cap %0d at cycle %0d with %0d requests outstanding", c.row_cap, cycle, outstanding);
    if (outstanding < a.wait_outstanding)
      fail($sformatf("row cap %0d taken with %0d requests outstanding, the case needs %0d", c.row_cap,
                     outstanding, a.wait_outstanding));
    if (c.row_cap)
      latency_wait = 0;
    cap_steps.push_back('{cycle: cycle, cap: c.row_cap, peak: a.peak, reached: 0});

    // cap change around a held request
    if (a.hold_at > 0) begin
      held_case = a;
      lead_edge = cycle;
      release_at = cycle + 2 + a.take_edge;
    end
    if (a.paced && cycle != lead_edge + 2)
      fail($sformatf("row cap %0d taken %0d edges after the beat before it, the case needs 2", c.row_cap,
                     cycle - lead_edge));
  endfunction

  // Outstanding counts as the fabric sees it, from the request handshake to the last beat of the row.
  // The block keeps the slot until the down pass ends, so its own count is never lower. A request that
  // the bench sees rise was decided two edges earlier, when under the cap at most one other may have
  // been outstanding.
  function automatic void raise_request();
    raise_step = step_at(cycle - 1);
    if (cap_steps[raise_step].cap && outstanding_then[1] > 1)
      fail($sformatf("request raised under the row cap with %0d outstanding", outstanding_then[1]));
    if (rise_at >= 0) begin
      $display("request rose on edge %0d after the row cap beat at cycle %0d", cycle - 1 - lead_edge - 2,
               lead_edge + 2);
      if (cycle - 1 != rise_at)
        fail($sformatf("request rose on edge %0d after the row cap beat, the case needs edge %0d",
                       cycle - 1 - lead_edge - 2, rise_at - lead_edge - 2));
      rise_at = -1;
    end
  endfunction

  // req_ready is high only on the edge before release_at, so the held request is taken on that edge.
  function automatic void release_request(int outstanding);
    $display("held request taken on edge %0d after the row cap beat at cycle %0d, %0d outstanding",
             cycle - lead_edge - 2, lead_edge + 2, outstanding);
    if (outstanding < held_case.held_outstanding)
      fail($sformatf("held request taken with %0d outstanding, the case needs %0d", outstanding,
                     held_case.held_outstanding));
    ready_held = 0;
    if (held_case.rise_edge != 0)
      rise_at = lead_edge + 2 + held_case.rise_edge;
  endfunction

  function automatic bit may_offer(act_beat_t a);
    bit ready = req_count >= a.wait_requests &&
                (a.wait_outstanding == 0 ||
                 (cap_steps[$].reached >= cap_steps[$].peak && req_count - rows_done >= a.wait_outstanding));
    if (ready && a.hold_at > 0) begin
      if (req_count >= a.hold_requests)
        ready_held = 1;
      ready = ready_held && req_pending;
    end
    if (ready) begin
      offer_wait = 0;
      return 1;
    end
    if (++offer_wait > OFFER_LIMIT)
      abort($sformatf("configuration beat held back for %0d cycles: %0d of %0d requests taken, %0d outstanding, %0d reached of %0d under row cap %0d",
                      OFFER_LIMIT, req_count, a.wait_requests, req_count - rows_done, cap_steps[$].reached,
                      cap_steps[$].peak, cap_steps[$].cap));
    return 0;
  endfunction

  function automatic void check_cap_steps();
    foreach (cap_steps[i]) begin
      if (cap_steps[i].peak == 0)
        continue;
      $display("row cap %0d from cycle %0d: %0d requests outstanding at most, %0d expected", cap_steps[i].cap,
               cap_steps[i].cycle, cap_steps[i].reached, cap_steps[i].peak);
      if (cap_steps[i].reached != cap_steps[i].peak)
        fail($sformatf("requests under row cap %0d from cycle %0d reached %0d outstanding, not %0d",
                       cap_steps[i].cap, cap_steps[i].cycle, cap_steps[i].reached, cap_steps[i].peak));
    end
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
    if (req_count < current.requests.size() && current.token_latency.exists(current.requests[req_count].token))
      fabric_due.push_back(cycle + current.token_latency[current.requests[req_count].token]);
    else
      fabric_due.push_back(cycle + traffic.range(current.latency_min, current.latency_max));
    request_step.push_back(raise_step);
    request_cycle.push_back(cycle);
    req_count++;

    // filler rows for rows lost to two framing errors in a row
    if (req_count == current.requests.size())
      for (int r = req_count; r < current.rows.size(); r++) begin
        fabric_request.push_back(r);
        fabric_due.push_back(fabric_due[fabric_due.size() - 1]);
      end
  endfunction

  // With an empty survivor queue and a free slot, req_valid rises within 8 cycles of the last weight
  // beat of a group that has a survivor. A stalled result stream holds slots for longer than
  // SLOT_HOLD, so the rule rests from the stall until SLOT_HOLD after it.
  function automatic void group_end();
    group_t g;
    bit slot_known;
    slot_known = !stall_done || cycle > stall_end + SLOT_HOLD;
    if (groups_done < current.groups.size()) begin
      g = current.groups[groups_done];
      if (current.latency_rule && slot_known && g.survivors > 0 && req_count == g.requests_before &&
          busy_slots() < (cap_now() ? 2 : 4)) begin
        latency_wait = 1;
        latency_age = 0;
        latency_group = groups_done;
        latency_checks++;
      end
    end
    groups_done++;
  endfunction

  function automatic void monitor(bit act_hs, bit wgt_hs, bit row_hs, bit req_hs, bit res_hs);
    frame_event_t e;
    bit discarding;
    int outstanding;

    if ($isunknown({wgt_tready, row_tready, act_tready, req_valid, res_tvalid}))
      fail("unknown value on a ready or valid output");

    // result stream
    if (res_pending && (res_tvalid !== 1'b1 || {res_tdata, res_tuser, res_tlast} !== res_held))
      fail("result beat changed or withdrawn before res_tready");
    res_pending = res_tvalid === 1'b1 && res_tready !== 1'b1;
    res_held = {res_tdata, res_tuser, res_tlast};
    if (res_hs)
      check_result();

    // configuration beats
    if (act_hs && current.act[act_index].user)
      take_config(current.act[act_index]);

    // requests
    if (req_valid === 1'b1 && !req_valid_seen) begin
      raise_request();
    end else if (rise_at >= 0 && cycle > rise_at) begin
      fail($sformatf("no request rose on edge %0d after the row cap beat", rise_at - lead_edge - 2));
      rise_at = -1;
    end
    req_valid_seen = req_valid === 1'b1;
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

    // From a token's second group on, its activation is all in the gate copy and the weight stream
    // moves one beat a cycle. Only near the end of a group may the block hold it, while the
    // previous group's survivors are still entering the queue.
    if (wgt_tvalid === 1'b1 && wgt_tready !== 1'b1 && current.weight_faults.size() == 0 &&
        groups_done < current.groups.size() && current.groups[groups_done].group > 0 &&
        wgt_frame.position < WEIGHT_HOLD_FROM)
      fail($sformatf("wgt_tready low at beat %0d of group %0d (token %0d group %0d)", wgt_frame.position,
                     groups_done, current.groups[groups_done].token, current.groups[groups_done].group));

    // weight groups and row packets, framed as the block frames them
    if (wgt_hs) begin
      e = wgt_frame.beat(wgt_tlast, 0);
      if (e.complete)
        group_end();
    end

    // After its first rise following a reset, row_tready stays high, also while beats are discarded.
    // It drops for one cycle only after a row packet closed by its last flag on an even beat, which
    // the bench sees on the second edge after that beat.
    if (row_tready === 1'b1) begin
      row_ready_seen = 1;
    end else if (row_ready_seen) begin
      if (bubble_window > 0 && !bubble_used)
        bubble_used = 1;
      else
        fail("row_tready low other than in the cycle after a row packet that ended on an even beat");
    end
    if (bubble_window > 0)
      bubble_window--;
    if (row_hs && row_request != STRAY) begin
      discarding = row_frame.discarding;
      e = row_frame.beat(row_tlast, 0);
      if (e.complete) begin
        rows_done++;
        row_done_cycle.push_back(cycle);
      end
      if (e.complete && !discarding && row_tlast && e.beats % 2 == 1) begin
        bubble_window = 3;
        bubble_used = 0;
      end
    end
    outstanding = req_count - rows_done;
    if (outstanding > 4)
      fail($sformatf("%0d requests outstanding", outstanding));
    if (req_hs && cap_steps[request_step[req_count - 1]].reached < outstanding)
      cap_steps[request_step[req_count - 1]].reached = outstanding;
    if (req_hs && ready_held)
      release_request(outstanding);

    // Requests raised before the cap stay outstanding, so the limit of two holds once the newest
    // request went under the cap.
    if (outstanding > 2 && cap_steps[request_step[req_count - 1]].cap)
      fail($sformatf("%0d requests outstanding under the row cap", outstanding));
    outstanding_then[1] = outstanding_then[0];
    outstanding_then[0] = outstanding;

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
    bit ready;

    if (rst_n !== 1'b1 || hold) begin
      junk = junk256(traffic.next(), 1);
      // Junk keeps the row cap as it stands, so that a junk configuration beat taken on the first
      // edges of a reset can never clear the cap in the reset's place.
      if (hold && (act_tvalid !== 1'b1 || act_hs)) begin
        junk[ROW_CAP_BIT] = cap_now();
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
    if (!act_on && act_index < current.act.size() && row_request != STRAY && may_offer(current.act[act_index]) &&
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

    ready = traffic.percent(current.ready_percent);
    if (ready_held)
      ready = cycle == release_at - 1;
    req_ready <= ready;
    if (!stall_done && res_token == current.stall_token && res_beat >= current.stall_beat) begin
      stall_left = current.stall_cycles;
      stall_done = 1;
      stall_end = cycle + current.stall_cycles;
    end
    res_tready <= traffic.percent(current.ready_percent) && stall_left == 0;
    if (stall_left > 0)
      stall_left--;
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
      if (release_edge == 2 || test_mode) begin
        reset_edge = 0;
        live = 1;
      end
    end else if (live) begin
      monitor(act_hs, wgt_hs, row_hs, req_hs, res_hs);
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
    #(period_ns);
    test_mode = next.test_mode;
    #(period_ns * (cycles - 1));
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

  // Request spacing under the row cap, from the first request of a token's second group to its last,
  // beside the spacing that two slots give: one survivor per half a slot life.
  function automatic void report_cap_spacing();
    int token;
    int latency;
    int fetch;
    int slot_life;
    int taken[$];
    int per_group;
    int span;
    longint tenths;
    foreach (current.spacing_tokens[i]) begin
      token = current.spacing_tokens[i];
      latency = current.token_latency[token];
      taken.delete();
      foreach (current.requests[k])
        if (current.requests[k].token == token)
          taken.push_back(k);
      per_group = taken.size() / (int'(current.tokens[token].cfg.groups) + 1);
      span = taken.size() - 1 - per_group;
      if (per_group == 0 || span <= 0 || taken[taken.size() - 1] >= request_cycle.size()) begin
        fail($sformatf("no request spacing for token %0d", token));
        continue;
      end
      tenths = ((request_cycle[taken[taken.size() - 1]] - request_cycle[taken[per_group]]) * 10 * per_group
                + span / 2) / span;
      $display("FIGURE capped_cycles_per_group_l%0d %0d.%0d", latency, tenths / 10, tenths % 10);

      // The fabric model takes a row's first beat one edge after the handshake at the earliest.
      fetch = latency > 1 ? latency : 1;
      slot_life = REQUEST_CYCLES + fetch + ROW_CYCLES + STATUS_CYCLES + UP_TAIL_CYCLES + HANDOFF_CYCLES
                  + DOWN_PASS_CYCLES + FREE_CYCLES + RAISE_CYCLES;
      tenths = per_group * slot_life * 5;
      $display("FIGURE capped_derived_cycles_per_group_l%0d %0d.%0d", latency, tenths / 10, tenths % 10);
    end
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
    row_ready_seen = 0;
    bubble_window = 0;
    bubble_used = 0;
    stall_left = 0;
    stall_done = 0;
    stall_end = 0;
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
    epochs = build(test, seed, !$test$plusargs("no_row_cap"));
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
        check_cap_steps();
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
    report_cap_spacing();
    check_cap_steps();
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
