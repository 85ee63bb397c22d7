`timescale 1ns/1ps

package vffn_model;

  localparam int WIDTH = 1024;        // model width, activations and results
  localparam int LANES = 32;          // neurons per group
  localparam int ACT_BEATS = 128;
  localparam int GROUP_BEATS = 1024;
  localparam int ROW_BEATS = 128;
  localparam int RESULT_BEATS = 512;

  // CONFIGURATION

  typedef struct packed {
    logic [30:0] threshold;
    logic [4:0]  gate_shift;
    logic [4:0]  up_shift;
    logic [4:0]  hid_shift;
    logic [6:0]  groups;
  } config_t;

  localparam logic [63:0] CONFIG_FIELDS = 64'h7F1F_1F1F_7FFF_FFFF;

  function automatic config_t reset_config();
    config_t c;
    c.threshold = '0;
    c.gate_shift = '0;
    c.up_shift = '0;
    c.hid_shift = '0;
    c.groups = 7'd31;
    return c;
  endfunction

  function automatic config_t make_config(int threshold, int gate_shift, int up_shift, int hid_shift,
                                          int groups);
    config_t c;
    c.threshold = threshold[30:0];
    c.gate_shift = gate_shift[4:0];
    c.up_shift = up_shift[4:0];
    c.hid_shift = hid_shift[4:0];
    c.groups = groups[6:0];
    return c;
  endfunction

  function automatic config_t decode_config(logic [63:0] beat);
    config_t c;
    c.threshold = beat[30:0];
    c.gate_shift = beat[36:32];
    c.up_shift = beat[44:40];
    c.hid_shift = beat[52:48];
    c.groups = beat[62:56];
    return c;
  endfunction

  // Reserved bits are taken from filler, so a beat can carry junk where the block must ignore it.
  function automatic logic [63:0] encode_config(config_t c, logic [63:0] filler = '0);
    logic [63:0] beat;
    beat = filler & ~CONFIG_FIELDS;
    beat[30:0] = c.threshold;
    beat[36:32] = c.gate_shift;
    beat[44:40] = c.up_shift;
    beat[52:48] = c.hid_shift;
    beat[62:56] = c.groups;
    return beat;
  endfunction

  function automatic int neurons(config_t c);
    return LANES * (int'(c.groups) + 1);
  endfunction

  // REQUANTIZATION

  function automatic byte rq(int value, int shift);
    longint q;
    longint remainder;
    longint half;
    q = longint'(value);
    if (shift > 0) begin
      q = longint'(value) >>> shift;
      remainder = longint'(value) - (q <<< shift);
      half = 64'sd1 <<< (shift - 1);
      if (remainder > half || (remainder == half && q[0]))
        q = q + 1;
    end
    if (q > 127)
      return 8'sd127;
    if (q < -128)
      return -8'sd128;
    return byte'(q);
  endfunction

  // DATA GENERATION

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned h;
    h = a * 32'h9E3779B1 + b * 32'h85EBCA77 + c * 32'hC2B2AE3D + d * 32'h27D4EB2F + 32'h165667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Weights stay within -127 to 127 so that a negated row is still INT8.
  function automatic byte symmetric_byte(int unsigned h);
    return byte'(int'(h % 255) - 127);
  endfunction

  function automatic byte full_byte(int unsigned h);
    return byte'(h[15:8]);
  endfunction

  localparam int unsigned DOMAIN_ACT = 1;
  localparam int unsigned DOMAIN_WEIGHT = 2;
  localparam int unsigned DOMAIN_UP = 3;
  localparam int unsigned DOMAIN_DOWN = 4;
  localparam int unsigned DOMAIN_JUNK = 5;

  class rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
    endfunction

    function int unsigned next();
      longint unsigned z;
      state = state + 64'h9E3779B97F4A7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      z = z ^ (z >> 31);
      return z[31:0];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % int'(high - low + 1));
    endfunction

    function bit percent(int p);
      return range(0, 99) < p;
    endfunction
  endclass

  // TOKEN DATA

  // Data of one activation packet and its neurons. Hashed rows are regenerated on demand, crafted
  // rows (arithmetic corners) come from tables.
  class token_data;
    int unsigned uid;
    config_t cfg;
    int count;
    byte x[WIDTH];
    int salt[];
    bit negate[];
    int sum[];
    bit sums_known;
    bit crafted;
    byte weight_table[];
    byte up_table[];
    byte down_table[];

    function new(int unsigned id, config_t c);
      uid = id;
      cfg = c;
      count = neurons(c);
      salt = new[count];
      negate = new[count];
      sum = new[count];
      sums_known = 0;
      crafted = 0;
      for (int k = 0; k < WIDTH; k++)
        x[k] = full_byte(mix(DOMAIN_ACT, uid, 0, k));
    endfunction

    function byte hashed_weight(int n, int s, int k);
      return symmetric_byte(mix(DOMAIN_WEIGHT, uid, (n << 12) + s, k));
    endfunction

    function byte weight(int n, int k);
      byte w;
      if (crafted && n < count)
        return weight_table[n * WIDTH + k];
      if (n >= count)
        return hashed_weight(n, 0, k);
      w = hashed_weight(n, salt[n], k);
      return negate[n] ? -w : w;
    endfunction

    function byte up(int n, int k);
      if (crafted && n < count)
        return up_table[n * WIDTH + k];
      return full_byte(mix(DOMAIN_UP, uid, n, k));
    endfunction

    function byte down(int n, int k);
      if (crafted && n < count)
        return down_table[n * WIDTH + k];
      return full_byte(mix(DOMAIN_DOWN, uid, n, k));
    endfunction

    function int hashed_sum(int n, int s);
      int total = 0;
      for (int k = 0; k < WIDTH; k++)
        total += int'(hashed_weight(n, s, k)) * int'(x[k]);
      return total;
    endfunction

    function logic [255:0] weight_beat(int group, int beat);
      logic [255:0] data;
      for (int j = 0; j < LANES; j++)
        data[8*j +: 8] = weight(LANES * group + j, beat);
      return data;
    endfunction

    function logic [127:0] row_beat(int n, int beat);
      logic [127:0] data;
      for (int b = 0; b < 8; b++) begin
        data[8*b +: 8] = up(n, 8 * beat + b);
        data[64 + 8*b +: 8] = down(n, 8 * beat + b);
      end
      return data;
    endfunction

    function logic [63:0] act_beat(int beat);
      logic [63:0] data;
      for (int b = 0; b < 8; b++)
        data[8*b +: 8] = x[8 * beat + b];
      return data;
    endfunction
  endclass

  function automatic logic [255:0] junk256(int unsigned a, int unsigned b);
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = mix(DOMAIN_JUNK, a, b, i);
    return data;
  endfunction

  // FRAMING

  typedef struct {
    bit started;
    bit complete;
    bit flag;
    int source;                 // sent packet of the data, -1 for a packet of discarded beats
    int beats;                  // beats taken from the source, the rest read as zero
  } frame_event_t;

  // A packet ends at its last flag or at the fixed length. A missing last flag starts discarding, and
  // every full length of discarded beats stands for one zero packet.
  class framer;
    int length;
    int position;
    int source;
    bit discarding;
    int discarded;
    bit mixed;

    function new(int l);
      length = l;
      clear();
    endfunction

    function void clear();
      position = 0;
      source = -1;
      discarding = 0;
      discarded = 0;
      mixed = 0;
    endfunction

    function frame_event_t beat(bit last, int sent);
      frame_event_t e;
      e.started = 0;
      e.complete = 0;
      e.flag = 0;
      e.source = -1;
      e.beats = 0;
      if (!discarding) begin
        if (position == 0) begin
          e.started = 1;
          source = sent;
        end else if (sent != source) begin
          mixed = 1;
        end
        position++;
        if (last || position == length) begin
          e.complete = 1;
          e.source = source;
          e.beats = position;
          e.flag = !(last && position == length);
          discarding = !last;
          discarded = 0;
          position = 0;
        end
      end else begin
        e.started = discarded == 0;
        discarded++;
        if (discarded == length) begin
          e.complete = 1;
          e.flag = 1;
          discarded = 0;
        end
        if (last)
          discarding = 0;
      end
      return e;
    endfunction
  endclass

  // PLAN AND EXPECTED OUTCOME

  typedef struct {
    logic [63:0] data;
    bit user;
    bit last;
    int source;                 // token_data index, -1 for a configuration beat
  } act_beat_t;

  typedef struct {
    int source;                 // token_data index
    int index;                  // group for weights, neuron for rows
    int beats;
    bit last;                   // last flag on the final beat
  } packet_t;

  typedef struct {
    int token;
    int index;                  // group for weights, survivor number within the token for rows
    int beats;
    bit last;
  } fault_t;

  typedef struct {
    int token;
    int neuron;
  } request_t;

  typedef struct {
    int token;
    int group;
    int survivors;
    int requests_before;
  } group_t;

  class token_result;
    config_t cfg;
    bit flag;
    int act_source;
    int act_beats;
    int survivors[$];
    byte g8[$];
    byte u8[$];
    byte h8[$];
    int y[WIDTH];
  endclass

  class plan;
    string name;
    token_data designs[$];
    act_beat_t act[$];
    fault_t weight_faults[$];
    fault_t row_faults[$];

    int valid_percent = 100;
    int ready_percent = 100;
    int latency_min = 20;
    int latency_max = 150;
    bit latency_rule = 1;
    int reset_kind = 0;
    int reset_at = 0;
    int stray_beats = 0;        // row beats sent before any request, which the block must discard
    int stall_token = -1;       // result token behind which res_tready is held low
    int stall_beat = 0;         // result beat of that token at which the stall starts
    int stall_cycles = 0;
    bit test_mode = 0;          // the epoch runs with the reset synchronizer bypassed

    packet_t weights[$];
    packet_t rows[$];
    token_result tokens[$];
    request_t requests[$];
    group_t groups[$];
    string error;

    function new(string n);
      name = n;
      error = "";
    endfunction

    function int add_design(token_data d);
      designs.push_back(d);
      return designs.size() - 1;
    endfunction

    function void add_config(config_t c, logic [63:0] filler = '0);
      act_beat_t b;
      b.data = encode_config(c, filler);
      b.user = 1;
      b.last = filler[0];
      b.source = -1;
      act.push_back(b);
    endfunction

    // An activation packet of a design. A config beat can be put before beat config_at.
    function void add_packet(int source, int beats = ACT_BEATS, bit last = 1, int config_at = -1,
                             config_t c = reset_config());
      act_beat_t b;
      logic [255:0] junk;
      for (int i = 0; i < beats; i++) begin
        if (i == config_at)
          add_config(c);
        junk = junk256(designs[source].uid, i);
        b.data = i < ACT_BEATS ? designs[source].act_beat(i) : junk[63:0];
        b.user = 0;
        b.last = last && i == beats - 1;
        b.source = source;
        act.push_back(b);
      end
    endfunction

    function void add_weight_fault(int token, int group, int beats, bit last);
      fault_t f;
      f.token = token;
      f.index = group;
      f.beats = beats;
      f.last = last;
      weight_faults.push_back(f);
    endfunction

    function void add_row_fault(int token, int survivor, int beats, bit last);
      fault_t f;
      f.token = token;
      f.index = survivor;
      f.beats = beats;
      f.last = last;
      row_faults.push_back(f);
    endfunction

    function byte act_value(token_result t, int k);
      if (t.act_source < 0 || k / 8 >= t.act_beats)
        return 0;
      return designs[t.act_source].x[k];
    endfunction

    function void compute();
      framer frame;
      frame_event_t e;
      config_t pending;
      config_t captured;
      token_result t;
      packet_t p;
      request_t r;
      int slot;
      int needed;
      int sent;
      int ordinal[$];
      byte xe[WIDTH];
      int up_sum;
      byte h;

      // activation stream: tokens and their configurations
      frame = new(ACT_BEATS);
      pending = reset_config();
      captured = pending;
      foreach (act[i]) begin
        if (act[i].user) begin
          pending = decode_config(act[i].data);
          continue;
        end
        e = frame.beat(act[i].last, act[i].source);
        if (e.started)
          captured = pending;
        if (e.complete) begin
          t = new();
          t.cfg = captured;
          t.flag = e.flag;
          t.act_source = e.source;
          t.act_beats = e.beats;
          tokens.push_back(t);
        end
      end
      if (frame.mixed)
        error = "activation packet built from two sent packets";
      if (tokens.size() > designs.size())
        error = "more tokens than designs";

      // weight stream as sent, with faults
      foreach (tokens[j]) begin
        for (int grp = 0; grp <= int'(tokens[j].cfg.groups); grp++) begin
          p.source = j;
          p.index = grp;
          p.beats = GROUP_BEATS;
          p.last = 1;
          foreach (weight_faults[f])
            if (weight_faults[f].token == j && weight_faults[f].index == grp) begin
              p.beats = weight_faults[f].beats;
              p.last = weight_faults[f].last;
            end
          weights.push_back(p);
        end
      end

      // weight framing and gate side. A missing last flag followed by a short group loses that group, so
      // filler groups are sent at the end until every token has all of its groups.
      frame = new(GROUP_BEATS);
      needed = 0;
      foreach (tokens[j])
        needed += int'(tokens[j].cfg.groups) + 1;
      slot = 0;
      for (int s = 0; s < weights.size(); s++) begin
        for (int b = 0; b < weights[s].beats; b++) begin
          e = frame.beat(weights[s].last && b == weights[s].beats - 1, s);
          if (!e.complete)
            continue;
          while (slot < tokens.size() && slot_group(slot) < 0)
            slot++;
          gate_group(slot, e);
        end
        if (s == weights.size() - 1 && groups.size() < needed && weights.size() < needed + 8) begin
          p.source = tokens.size() - 1;
          p.index = 0;
          p.beats = GROUP_BEATS;
          p.last = 1;
          weights.push_back(p);
        end
      end
      if (frame.mixed)
        error = "weight packet built from two sent packets";
      if (groups.size() != needed)
        error = $sformatf("weight framing gave %0d groups for %0d", groups.size(), needed);

      // rows as sent, one packet for each request, with faults
      foreach (requests[i])
        ordinal.push_back(i > 0 && requests[i-1].token == requests[i].token ? ordinal[i-1] + 1 : 0);
      foreach (requests[i]) begin
        r = requests[i];
        p.source = r.token;
        p.index = r.neuron;
        p.beats = ROW_BEATS;
        p.last = 1;
        foreach (row_faults[f])
          if (row_faults[f].token == r.token && row_faults[f].index == ordinal[i]) begin
            p.beats = row_faults[f].beats;
            p.last = row_faults[f].last;
          end
        rows.push_back(p);
      end

      // row framing and sparse side, with filler rows after the last request for rows lost as above
      frame = new(ROW_BEATS);
      sent = 0;
      for (int s = 0; s < rows.size(); s++) begin
        for (int b = 0; b < rows[s].beats; b++) begin
          e = frame.beat(rows[s].last && b == rows[s].beats - 1, s);
          if (!e.complete)
            continue;
          if (sent >= requests.size()) begin
            error = "row framing gave more rows than requests";
            break;
          end
          r = requests[sent];
          t = tokens[r.token];
          for (int k = 0; k < WIDTH; k++)
            xe[k] = act_value(t, k);
          up_sum = 0;
          for (int k = 0; k < WIDTH; k++)
            up_sum += int'(row_up(e, k)) * int'(xe[k]);
          t.u8.push_back(rq(up_sum, t.cfg.up_shift));
          h = rq(int'(t.g8[ordinal[sent]]) * int'(t.u8[ordinal[sent]]), t.cfg.hid_shift);
          t.h8.push_back(h);
          for (int k = 0; k < WIDTH; k++)
            t.y[k] += int'(h) * int'(row_down(e, k));
          t.flag |= e.flag;
          sent++;
        end
        if (s == rows.size() - 1 && sent < requests.size() && rows.size() < requests.size() + 8) begin
          p = rows[s];
          p.beats = ROW_BEATS;
          p.last = 1;
          rows.push_back(p);
        end
      end
      if (frame.mixed)
        error = "row packet built from two sent packets";
      if (sent != requests.size())
        error = $sformatf("row framing gave %0d rows for %0d requests", sent, requests.size());
    endfunction

    // Group number of the next weight packet within token j, or -1 once the token is complete.
    function int slot_group(int j);
      int done = 0;
      foreach (groups[i])
        if (groups[i].token == j)
          done++;
      return done <= int'(tokens[j].cfg.groups) ? done : -1;
    endfunction

    function void gate_group(int j, frame_event_t e);
      token_result t;
      group_t g;
      request_t r;
      packet_t p;
      bit clean;
      int grp;
      int gate;
      int n;
      byte xe[WIDTH];
      if (j >= tokens.size()) begin
        error = "weight group with no token";
        return;
      end
      t = tokens[j];
      grp = slot_group(j);
      for (int k = 0; k < WIDTH; k++)
        xe[k] = act_value(t, k);
      if (e.source >= 0)
        p = weights[e.source];
      clean = !e.flag && e.source >= 0 && !t.flag && t.act_source == j && p.source == j &&
              p.index == grp && designs[j].sums_known && designs[j].count == neurons(t.cfg);
      g.token = j;
      g.group = grp;
      g.survivors = 0;
      g.requests_before = requests.size();
      for (int i = 0; i < LANES; i++) begin
        n = LANES * grp + i;
        if (clean) begin
          gate = designs[j].sum[n];
        end else begin
          gate = 0;
          if (e.source >= 0)
            for (int k = 0; k < e.beats; k++)
              gate += int'(designs[p.source].weight(LANES * p.index + i, k)) * int'(xe[k]);
        end
        if (gate > int'({1'b0, t.cfg.threshold})) begin
          t.survivors.push_back(n);
          t.g8.push_back(rq(gate, t.cfg.gate_shift));
          r.token = j;
          r.neuron = n;
          requests.push_back(r);
          g.survivors++;
        end
      end
      t.flag |= e.flag;
      groups.push_back(g);
    endfunction

    function byte row_up(frame_event_t e, int k);
      if (e.source < 0 || k / 8 >= e.beats)
        return 0;
      return designs[rows[e.source].source].up(rows[e.source].index, k);
    endfunction

    function byte row_down(frame_event_t e, int k);
      if (e.source < 0 || k / 8 >= e.beats)
        return 0;
      return designs[rows[e.source].source].down(rows[e.source].index, k);
    endfunction
  endclass

endpackage
