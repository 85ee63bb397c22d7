`timescale 1ns/1ps

package vffn_scenarios;
  import vffn_model::*;

  typedef bit bits_t[];
  typedef byte bytes_t[];
  typedef int ints_t[];
  typedef plan plans_t[$];

  // Reset points of an epoch in the reset run
  localparam int RESET_AT_CYCLE = 1;     // reset_at cycles after the epoch starts
  localparam int RESET_IN_ROWS = 2;      // while a row packet is being sent, after reset_at requests
  localparam int RESET_IN_RESULT = 3;    // at result beat reset_at of the epoch's third token

  // SURVIVOR PATTERNS

  function automatic bits_t per_group(rng r, int count, int survivors);
    bits_t want = new[count];
    int picked;
    int lane;
    for (int g = 0; g < count / LANES; g++) begin
      picked = 0;
      while (picked < survivors) begin
        lane = r.range(0, LANES - 1);
        if (!want[LANES * g + lane]) begin
          want[LANES * g + lane] = 1;
          picked++;
        end
      end
    end
    return want;
  endfunction

  function automatic bits_t by_percent(rng r, int count, int p);
    bits_t want = new[count];
    foreach (want[n])
      want[n] = r.percent(p);
    return want;
  endfunction

  function automatic bits_t from_counts(rng r, int count, ints_t survivors);
    bits_t want = new[count];
    bits_t part;
    for (int g = 0; g < count / LANES; g++) begin
      part = per_group(r, LANES, survivors[g]);
      for (int i = 0; i < LANES; i++)
        want[LANES * g + i] = part[i];
    end
    return want;
  endfunction

  // TOKEN DESIGN

  // Picks each neuron's hashed weight row, or its negation, until the gate sum lies on the wanted side
  // of the threshold by at least the margin.
  function automatic token_data design_token(rng r, config_t c, bits_t want, int margin);
    token_data d = new(r.next(), c);
    int threshold = int'(c.threshold);
    int value;
    int s;
    bit found;
    for (int n = 0; n < d.count; n++) begin
      found = 0;
      for (s = 0; s < 4000 && !found; s++) begin
        value = d.hashed_sum(n, s);
        if (want[n]) begin
          if (value > threshold + margin || -value > threshold + margin) begin
            d.negate[n] = value < 0;
            found = 1;
          end
        end else begin
          if (value < threshold - margin || -value < threshold - margin) begin
            d.negate[n] = value >= threshold - margin;
            found = 1;
          end
        end
        if (found) begin
          d.salt[n] = s;
          d.sum[n] = d.negate[n] ? -value : value;
        end
      end
      if (!found)
        $fatal(1, "no weight row found for neuron %0d at threshold %0d", n, threshold);
    end
    d.sums_known = 1;
    return d;
  endfunction

  // Activation layout of a crafted token: 64 ones, 64 times 127, then random bytes. Any target sum
  // up to about a million is reached exactly with INT8 weights. The last weight is -128, which hashed
  // rows never carry.
  function automatic bytes_t craft_vector(rng r, int target, byte x[WIDTH]);
    bytes_t v = new[WIDTH];
    int rest = 0;
    int coarse;
    int fine;
    int step;
    int a;
    for (int k = 128; k < WIDTH; k++) begin
      v[k] = k == WIDTH - 1 ? -8'sd128 : byte'(r.range(-2, 2));
      rest += int'(v[k]) * int'(x[k]);
    end
    rest = target - rest;
    coarse = rest >= 0 ? (rest + 63) / 127 : -((-rest + 63) / 127);
    fine = rest - 127 * coarse;
    if (coarse > 64 * 127 || coarse < -64 * 127)
      $fatal(1, "crafted sum %0d out of reach", target);
    for (int k = 64; k < 128 && coarse != 0; k++) begin
      step = coarse > 127 ? 127 : coarse < -127 ? -127 : coarse;
      v[k] = byte'(step);
      coarse -= step;
    end
    v[0] = byte'(fine);
    for (int k = 1; k + 1 < 64; k += 2) begin
      a = r.range(-60, 60);
      v[k] = byte'(a);
      v[k + 1] = byte'(-a);
    end
    return v;
  endfunction

  function automatic token_data craft_token(rng r, config_t c, ints_t gate, ints_t up);
    token_data d = new(r.next(), c);
    int check;
    bytes_t v;
    d.crafted = 1;
    for (int k = 0; k < 128; k++)
      d.x[k] = k < 64 ? 8'sd1 : 8'sd127;
    d.weight_table = new[d.count * WIDTH];
    d.up_table = new[d.count * WIDTH];
    d.down_table = new[d.count * WIDTH];
    for (int n = 0; n < d.count; n++) begin
      v = craft_vector(r, gate[n], d.x);
      for (int k = 0; k < WIDTH; k++)
        d.weight_table[n * WIDTH + k] = v[k];
      v = craft_vector(r, up[n], d.x);
      for (int k = 0; k < WIDTH; k++) begin
        d.up_table[n * WIDTH + k] = v[k];
        d.down_table[n * WIDTH + k] = full_byte(mix(DOMAIN_DOWN, d.uid, n, k));
      end
      check = 0;
      for (int k = 0; k < WIDTH; k++)
        check += int'(d.weight_table[n * WIDTH + k]) * int'(d.x[k]);
      if (check != gate[n])
        $fatal(1, "crafted gate sum %0d instead of %0d", check, gate[n]);
      d.sum[n] = gate[n];
    end
    d.sums_known = 1;
    return d;
  endfunction

  // PLAN BUILDER

  class builder;
    plan p;
    rng r;
    config_t pending;
    int margin;

    function new(string name, rng source);
      p = new(name);
      r = source;
      pending = reset_config();
      margin = 4096;
    endfunction

    // Each draw is a statement of its own, because the order in which arguments or operands are
    // evaluated differs between simulators.
    function void set_config(config_t c);
      logic [63:0] filler;
      filler[63:32] = r.next();
      filler[31:0] = r.next();
      p.add_config(c, filler);
      pending = c;
    endfunction

    function config_t random_config(int groups);
      int threshold = r.range(0, 60000);
      int gate_shift = r.range(11, 13);
      int up_shift = r.range(11, 13);
      int hid_shift = r.range(5, 7);
      return make_config(threshold, gate_shift, up_shift, hid_shift, groups);
    endfunction

    function int prepare(bits_t want);
      return p.add_design(design_token(r, pending, want, margin));
    endfunction

    function int token(bits_t want);
      int index = prepare(want);
      p.add_packet(index);
      return index;
    endfunction

    function int crafted(ints_t gate, ints_t up);
      int index = p.add_design(craft_token(r, pending, gate, up));
      p.add_packet(index);
      return index;
    endfunction

    function plan finish();
      p.compute();
      if (p.error != "")
        $fatal(1, "plan %s: %s", p.name, p.error);
      return p;
    endfunction
  endclass

  // RUNS

  function automatic plan workload(rng r);
    builder b = new("workload", r);
    for (int t = 0; t < 5; t++) begin
      b.set_config(b.random_config(31));
      void'(b.token(per_group(r, 1024, 8)));
    end
    return b.finish();
  endfunction

  function automatic plan density10(rng r);
    builder b = new("density10", r);
    for (int t = 0; t < 3; t++) begin
      b.set_config(b.random_config(31));
      void'(b.token(by_percent(r, 1024, 10)));
    end
    return b.finish();
  endfunction

  function automatic plan idle(rng r);
    builder b = new("idle", r);
    b.set_config(b.random_config(0));
    void'(b.token(per_group(r, 32, 4)));
    return b.finish();
  endfunction

  function automatic plan random_traffic(rng r);
    builder b = new("random", r);
    int groups;
    b.p.valid_percent = r.range(40, 90);
    b.p.ready_percent = r.range(40, 90);
    b.p.latency_min = 1;
    b.p.latency_max = 300;
    b.p.latency_rule = 0;
    for (int t = 0; t < 8; t++) begin
      groups = r.range(0, 3);
      if (t == 0 || r.percent(70) || groups != int'(b.pending.groups))
        b.set_config(b.random_config(groups));
      void'(b.token(by_percent(r, b.pending.groups * LANES + LANES, r.range(0, 50))));
    end
    return b.finish();
  endfunction

  // Every token has survivors in its last group while the next token's configuration differs in
  // every field. The configuration for token 3 arrives inside token 2's activation packet.
  function automatic plan config_change(rng r);
    builder b = new("config_change", r);
    config_t mid = make_config(40000, 12, 10, 5, 0);
    int index;
    b.set_config(make_config(0, 13, 12, 6, 2));
    void'(b.token(from_counts(r, 96, '{3, 2, 4})));
    b.set_config(make_config(150000, 10, 14, 7, 1));
    index = b.prepare(from_counts(r, 64, '{2, 3}));
    b.p.add_packet(index, ACT_BEATS, 1, 64, mid);
    b.pending = mid;
    void'(b.token(from_counts(r, 32, '{4})));
    b.set_config(make_config(250000, 14, 13, 4, 3));
    void'(b.token(from_counts(r, 128, '{1, 2, 0, 3})));
    void'(b.token(from_counts(r, 128, '{2, 0, 1, 2})));
    b.set_config(make_config(5000, 11, 11, 6, 0));
    void'(b.token(from_counts(r, 32, '{5})));
    return b.finish();
  endfunction

  function automatic plan short_tokens(rng r);
    builder b = new("short_tokens", r);
    int sizes[8] = '{0, 1, 0, 1, 1, 0, 0, 1};
    ints_t counts;
    foreach (sizes[t]) begin
      if (t == 0 || sizes[t] != sizes[t - 1] || r.percent(50))
        b.set_config(b.random_config(sizes[t]));
      counts = new[sizes[t] + 1];
      foreach (counts[g])
        counts[g] = r.range(1, 4);
      void'(b.token(from_counts(r, LANES * (sizes[t] + 1), counts)));
    end

    // The result stream stalls in token 8. Token 9 has four survivors and tokens 10 to 12 have none,
    // so their hidden values and end markers back up behind the stalled drain.
    b.set_config(b.random_config(0));
    void'(b.token(from_counts(r, LANES, '{3})));
    void'(b.token(from_counts(r, LANES, '{4})));
    for (int t = 0; t < 3; t++)
      void'(b.token(per_group(r, LANES, 0)));
    void'(b.token(from_counts(r, LANES, '{2})));
    b.p.stall_token = 8;
    b.p.stall_beat = 16;
    b.p.stall_cycles = 6000;
    return b.finish();
  endfunction

  function automatic plan all_survive(rng r);
    builder b = new("all_survive", r);
    b.set_config(make_config(1000, 13, 12, 6, 2));
    void'(b.token(from_counts(r, 96, '{32, 32, 8})));
    b.set_config(make_config(20000, 12, 12, 6, 1));
    void'(b.token(from_counts(r, 64, '{32, 3})));
    b.set_config(make_config(0, 12, 13, 5, 0));
    void'(b.token(from_counts(r, 32, '{5})));
    return b.finish();
  endfunction

  // Each faulty packet is followed by a clean token that must come back exact and unflagged.
  function automatic plan malformed(rng r);
    builder b = new("malformed", r);
    int index;
    b.p.latency_rule = 0;
    b.p.stray_beats = 5;
    b.set_config(b.random_config(0));

    // activations: short, long, missing last (the next packet reads as zeros)
    index = b.prepare(per_group(r, 32, 3));
    b.p.add_packet(index, 60, 1);
    void'(b.token(per_group(r, 32, 3)));
    index = b.prepare(per_group(r, 32, 3));
    b.p.add_packet(index, ACT_BEATS + 5, 1);
    void'(b.token(per_group(r, 32, 3)));
    index = b.prepare(per_group(r, 32, 3));
    b.p.add_packet(index, ACT_BEATS, 0);
    void'(b.token(per_group(r, 32, 3)));
    void'(b.token(per_group(r, 32, 3)));

    // weights
    b.set_config(b.random_config(1));
    index = b.token(per_group(r, 64, 3));
    b.p.add_weight_fault(index, 1, 700, 1);
    void'(b.token(per_group(r, 64, 3)));
    index = b.token(per_group(r, 64, 3));
    b.p.add_weight_fault(index, 1, GROUP_BEATS + 6, 1);
    void'(b.token(per_group(r, 64, 3)));
    index = b.token(per_group(r, 64, 3));
    b.p.add_weight_fault(index, 0, GROUP_BEATS, 0);
    void'(b.token(per_group(r, 64, 3)));

    // rows, also on the last survivor of a token
    b.set_config(b.random_config(0));
    index = b.token(per_group(r, 32, 4));
    b.p.add_row_fault(index, 1, 90, 1);
    void'(b.token(per_group(r, 32, 4)));
    index = b.token(per_group(r, 32, 4));
    b.p.add_row_fault(index, 2, ROW_BEATS + 3, 1);
    void'(b.token(per_group(r, 32, 4)));
    index = b.token(per_group(r, 32, 4));
    b.p.add_row_fault(index, 1, ROW_BEATS, 0);
    void'(b.token(per_group(r, 32, 4)));
    index = b.token(per_group(r, 32, 4));
    b.p.add_row_fault(index, 3, 100, 1);
    void'(b.token(per_group(r, 32, 4)));
    index = b.token(per_group(r, 32, 4));
    b.p.add_row_fault(index, 3, ROW_BEATS + 2, 1);
    void'(b.token(per_group(r, 32, 4)));

    // Short rows on four survivors in a row, all of 85 beats and then all of 42, so that each bit of
    // a row length is seen high and low in every one of the four slots
    index = b.token(per_group(r, 32, 4));
    for (int s = 0; s < 4; s++)
      b.p.add_row_fault(index, s, 85, 1);
    index = b.token(per_group(r, 32, 4));
    for (int s = 0; s < 4; s++)
      b.p.add_row_fault(index, s, 42, 1);
    void'(b.token(per_group(r, 32, 4)));

    // Two errors in a row: a missing last flag, then a short packet that is discarded whole. The
    // stream slips by one packet, which filler packets at the end make up, so these come last.
    index = b.token(per_group(r, 32, 4));
    b.p.add_row_fault(index, 1, ROW_BEATS, 0);
    b.p.add_row_fault(index, 2, 60, 1);
    void'(b.token(per_group(r, 32, 4)));
    b.set_config(b.random_config(1));
    index = b.token(per_group(r, 64, 3));
    b.p.add_weight_fault(index, 0, GROUP_BEATS, 0);
    b.p.add_weight_fault(index, 1, 1000, 1);
    void'(b.token(per_group(r, 64, 3)));
    b.set_config(b.random_config(0));
    index = b.prepare(per_group(r, 32, 3));
    b.p.add_packet(index, ACT_BEATS, 0);
    index = b.prepare(per_group(r, 32, 3));
    b.p.add_packet(index, 60, 1);
    void'(b.token(per_group(r, 32, 3)));
    void'(b.token(per_group(r, 32, 3)));
    return b.finish();
  endfunction

  // Neuron indices up to 4,095 and the largest group count
  function automatic plan long_token(rng r);
    builder b = new("long_token", r);
    ints_t counts = new[128];
    foreach (counts[g])
      counts[g] = r.percent(8) ? r.range(1, 3) : 0;
    counts[0] = 1;
    counts[127] = 2;
    b.set_config(b.random_config(127));
    void'(b.token(from_counts(r, 4096, counts)));
    b.set_config(b.random_config(0));
    void'(b.token(per_group(r, 32, 3)));
    return b.finish();
  endfunction

  // Gate and up sums are set exactly. Neurons beyond a list get a gate sum far below the threshold.
  function automatic void fill(ref ints_t gate, ref ints_t up, input int g[$], input int u[$]);
    gate = new[LANES];
    up = new[LANES];
    for (int n = 0; n < LANES; n++) begin
      gate[n] = n < g.size() ? g[n] : -20000 - 977 * n;
      up[n] = n < u.size() ? u[n] : 0;
    end
  endfunction

  function automatic plan arith(rng r);
    builder b = new("arith", r);
    ints_t gate;
    ints_t up;

    // ties and saturation at shift 1, threshold equal to a gate sum
    b.set_config(make_config(100, 1, 1, 1, 0));
    fill(gate, up, '{101, 103, 253, 255, 257, 1001, 100, 99, 0, -1, -101, -100000, 102, 2000, 105, 107},
                   '{-3, -5, 5, 7, -255, -257, 0, 0, 0, 0, 0, 0, 1000, -1000, 1, -1});
    void'(b.crafted(gate, up));

    // shift 0: saturation only; threshold 0 against sums of 0 and 1
    b.set_config(make_config(0, 0, 0, 0, 0));
    fill(gate, up, '{1, 2, 50, 127, 128, 1000000, 0, -1, -1000000, 3, 90},
                   '{1, -1, 0, 127, -129, 5000, 0, 0, 0, -128, 128});
    void'(b.crafted(gate, up));

    // shift 31 everywhere
    b.set_config(make_config(0, 31, 31, 31, 0));
    fill(gate, up, '{1, 1000000, 500, -5, 70000}, '{-1000000, 1000000, -1, 0, 3});
    void'(b.crafted(gate, up));

    // ties at every stage; reserved bits of the configuration beat set, threshold bit 31 among them
    b.pending = make_config(5000, 8, 4, 7, 0);
    b.p.add_config(b.pending, 64'hFFFF_FFFF_FFFF_FFFF);
    fill(gate, up, '{5001, 5120, 5120, 7168, 7168, 5248, 5504, 5248, 5504, 1000000, 1000000, 5000, 4999, -5001},
                   '{256, 256, -256, 256, -256, 264, 280, -264, -280, 1000000, -1000000, 0, 0, 0});
    void'(b.crafted(gate, up));

    // hidden shift 0 saturating both ways, odd ties at the hidden stage
    b.set_config(make_config(0, 4, 2, 0, 0));
    fill(gate, up, '{1600, 1600, 16, 24, 40, 1}, '{400, -400, 4, -6, 6, 2});
    void'(b.crafted(gate, up));
    b.set_config(make_config(0, 0, 0, 1, 0));
    fill(gate, up, '{3, 3, 5, 5, 1, 1}, '{1, -1, 1, -1, 1, -1});
    void'(b.crafted(gate, up));

    // shifts of 16 and more that leave nonzero values, so that the top bit of each shift counts
    b.set_config(make_config(0, 16, 17, 2, 0));
    fill(gate, up, '{1000000, 600000, 70000, 32768, 98304, 163840},
                   '{1000000, -1000000, 196608, 131072, -393216, 500000});
    void'(b.crafted(gate, up));
    b.set_config(make_config(0, 4, 2, 16, 0));
    fill(gate, up, '{1600, 2040, 1000, 2048}, '{400, -508, 300, -512});
    void'(b.crafted(gate, up));
    return b.finish();
  endfunction

  // RESET RUN

  // First tokens after every reset: one survivor, then none.
  function automatic void one_then_none(builder b);
    bits_t want = new[32];
    b.set_config(make_config(b.r.range(0, 30000), 12, 11, 4, 0));
    want[b.r.range(0, 31)] = 1;
    void'(b.token(want));
    void'(b.token(per_group(b.r, 32, 0)));
  endfunction

  function automatic plans_t reset_epochs(rng r);
    plans_t epochs;
    builder b;
    bits_t want;

    b = new("reset_traffic", r);
    b.p.reset_kind = RESET_AT_CYCLE;
    b.p.reset_at = r.range(3000, 7000);
    b.set_config(b.random_config(3));
    for (int t = 0; t < 4; t++)
      void'(b.token(by_percent(r, 128, 10)));
    epochs.push_back(b.finish());

    b = new("reset_rows", r);
    b.p.reset_kind = RESET_IN_ROWS;
    b.p.reset_at = r.range(3, 6);
    one_then_none(b);
    b.set_config(b.random_config(1));
    for (int t = 0; t < 3; t++)
      void'(b.token(per_group(r, 64, 3)));
    epochs.push_back(b.finish());

    b = new("reset_results", r);
    b.p.reset_kind = RESET_IN_RESULT;
    b.p.reset_at = r.range(64, 448);
    one_then_none(b);
    b.set_config(b.random_config(1));
    for (int t = 0; t < 2; t++)
      void'(b.token(per_group(r, 64, 2)));
    epochs.push_back(b.finish());

    // With test_mode high, rst_n acts directly as the internal reset
    b = new("reset_test_mode", r);
    b.p.test_mode = 1;
    b.p.reset_kind = RESET_IN_RESULT;
    b.p.reset_at = r.range(64, 448);
    one_then_none(b);
    void'(b.token(per_group(r, 32, 3)));
    epochs.push_back(b.finish());

    // The last epoch starts without a configuration beat, so its first token runs with the reset
    // configuration: 1,024 neurons and all shifts 0.
    b = new("reset_last", r);
    want = new[1024];
    want[r.range(0, 1023)] = 1;
    void'(b.token(want));
    b.set_config(make_config(r.range(0, 30000), 12, 11, 4, 0));
    void'(b.token(per_group(r, 32, 0)));
    void'(b.token(per_group(r, 32, 4)));
    epochs.push_back(b.finish());
    return epochs;
  endfunction

  function automatic plans_t build(string test, int seed);
    rng r = new(seed);
    plans_t epochs;
    case (test)
      "workload": epochs.push_back(workload(r));
      "density10": epochs.push_back(density10(r));
      "idle": epochs.push_back(idle(r));
      "random": epochs.push_back(random_traffic(r));
      "config_change": epochs.push_back(config_change(r));
      "short_tokens": epochs.push_back(short_tokens(r));
      "all_survive": epochs.push_back(all_survive(r));
      "malformed": epochs.push_back(malformed(r));
      "arith": epochs.push_back(arith(r));
      "reset": epochs = reset_epochs(r);
      "long_token": epochs.push_back(long_token(r));
      default: ;
    endcase
    return epochs;
  endfunction

endpackage
