Release 1.2.1 change of the bench: the model's row_cap field, held at 0 in all traffic and in
reserved-bit junk, the cap phases of config_change, all_survive and reset, the fabric's check
of outstanding requests and the capped spacing figures. make applies it to a copy of tb/ in
build/eco (make eco-rtl).

diff --git a/tb/vffn_model.sv b/tb/vffn_model.sv
index 45ea746..a55a73a 100644
--- a/tb/vffn_model.sv
+++ b/tb/vffn_model.sv
@@ -11,15 +11,19 @@ package vffn_model;
 
   // CONFIGURATION
 
+  // A token keeps the fields that it was started with, but row_cap acts on the block from its beat on
+  // and changes only when requests are raised, never a result.
   typedef struct packed {
     logic [30:0] threshold;
     logic [4:0]  gate_shift;
     logic [4:0]  up_shift;
     logic [4:0]  hid_shift;
     logic [6:0]  groups;
+    logic        row_cap;       // at most two row requests outstanding
   } config_t;
 
-  localparam logic [63:0] CONFIG_FIELDS = 64'h7F1F_1F1F_7FFF_FFFF;
+  localparam int ROW_CAP_BIT = 37;
+  localparam logic [63:0] CONFIG_FIELDS = 64'h7F1F_1F3F_7FFF_FFFF;
 
   function automatic config_t reset_config();
     config_t c;
@@ -28,17 +32,19 @@ package vffn_model;
     c.up_shift = '0;
     c.hid_shift = '0;
     c.groups = 7'd31;
+    c.row_cap = 1'b0;
     return c;
   endfunction
 
   function automatic config_t make_config(int threshold, int gate_shift, int up_shift, int hid_shift,
-                                          int groups);
+                                          int groups, bit row_cap = 0);
     config_t c;
     c.threshold = threshold[30:0];
     c.gate_shift = gate_shift[4:0];
     c.up_shift = up_shift[4:0];
     c.hid_shift = hid_shift[4:0];
     c.groups = groups[6:0];
+    c.row_cap = row_cap;
     return c;
   endfunction
 
@@ -49,10 +55,12 @@ package vffn_model;
     c.up_shift = beat[44:40];
     c.hid_shift = beat[52:48];
     c.groups = beat[62:56];
+    c.row_cap = beat[ROW_CAP_BIT];
     return c;
   endfunction
 
-  // Reserved bits are taken from filler, so a beat can carry junk where the block must ignore it.
+  // Reserved bits are taken from filler, so a beat can carry junk where the block must ignore it. Bit 37
+  // is a field and never junk, because a stray cap would slow every later request.
   function automatic logic [63:0] encode_config(config_t c, logic [63:0] filler = '0);
     logic [63:0] beat;
     beat = filler & ~CONFIG_FIELDS;
@@ -61,6 +69,7 @@ package vffn_model;
     beat[44:40] = c.up_shift;
     beat[52:48] = c.hid_shift;
     beat[62:56] = c.groups;
+    beat[ROW_CAP_BIT] = c.row_cap;
     return beat;
   endfunction
 
@@ -317,6 +326,16 @@ package vffn_model;
     bit user;
     bit last;
     int source;                 // token_data index, -1 for a configuration beat
+    int peak;                   // outstanding requests that those raised under this beat must reach
+    int wait_outstanding;       // offered once the last beat's peak is reached and this many are outstanding
+    bit after_requests;         // offered once every request of the tokens before it is taken
+    int wait_requests;          // that count of requests, from compute()
+    int hold_at;                // request of the token before at which req_ready is held low, from 1
+    int hold_requests;          // requests taken before that hold, from compute()
+    int take_edge;              // edge of the held request's handshake, from the next beat's handshake
+    int rise_edge;              // edge on which the request after it must rise, 0 for any
+    int held_outstanding;       // outstanding requests that the case needs once the held one is taken
+    bit paced;                  // taken exactly two edges after the beat before it
   } act_beat_t;
 
   typedef struct {
@@ -376,6 +395,9 @@ package vffn_model;
     int stall_beat = 0;         // result beat of that token at which the stall starts
     int stall_cycles = 0;
     bit test_mode = 0;          // the epoch runs with the reset synchronizer bypassed
+    int reset_peak = 0;         // peak of the requests raised before the first configuration beat
+    int token_latency[int];     // fixed fabric latency for the rows of a token
+    int spacing_tokens[$];      // tokens whose request spacing under the row cap is reported
 
     packet_t weights[$];
     packet_t rows[$];
@@ -394,28 +416,67 @@ package vffn_model;
       return designs.size() - 1;
     endfunction
 
-    function void add_config(config_t c, logic [63:0] filler = '0);
+    function void add_config(config_t c, logic [63:0] filler = '0, int peak = 0, int wait_outstanding = 0);
       act_beat_t b;
       b.data = encode_config(c, filler);
       b.user = 1;
       b.last = filler[0];
       b.source = -1;
+      b.peak = peak;
+      b.wait_outstanding = wait_outstanding;
+      b.after_requests = 0;
+      b.wait_requests = 0;
+      b.hold_at = 0;
+      b.hold_requests = 0;
+      b.take_edge = 0;
+      b.rise_edge = 0;
+      b.held_outstanding = 0;
+      b.paced = 0;
       act.push_back(b);
     endfunction
 
+    function void hold_last_beat();
+      act[act.size() - 1].after_requests = 1;
+    endfunction
+
+    // Two configuration beats around a request held at the port. The first keeps the row cap and
+    // goes once the held request is raised, and the second changes the cap two edges later.
+    function void add_cap_change(config_t c, int peak, int lead_peak, int hold_at, int take_edge, int rise_edge,
+                                 int held_outstanding);
+      config_t lead = c;
+      lead.row_cap = !c.row_cap;
+      add_config(lead, '0, lead_peak);
+      act[act.size() - 1].hold_at = hold_at;
+      act[act.size() - 1].take_edge = take_edge;
+      act[act.size() - 1].rise_edge = rise_edge;
+      act[act.size() - 1].held_outstanding = held_outstanding;
+      add_config(c, '0, peak);
+      act[act.size() - 1].paced = 1;
+    endfunction
+
     // An activation packet of a design. A config beat can be put before beat config_at.
     function void add_packet(int source, int beats = ACT_BEATS, bit last = 1, int config_at = -1,
-                             config_t c = reset_config());
+                             config_t c = reset_config(), int peak = 0, int wait_outstanding = 0);
       act_beat_t b;
       logic [255:0] junk;
       for (int i = 0; i < beats; i++) begin
         if (i == config_at)
-          add_config(c);
+          add_config(c, '0, peak, wait_outstanding);
         junk = junk256(designs[source].uid, i);
         b.data = i < ACT_BEATS ? designs[source].act_beat(i) : junk[63:0];
         b.user = 0;
         b.last = last && i == beats - 1;
         b.source = source;
+        b.peak = 0;
+        b.wait_outstanding = 0;
+        b.after_requests = 0;
+        b.wait_requests = 0;
+        b.hold_at = 0;
+        b.hold_requests = 0;
+        b.take_edge = 0;
+        b.rise_edge = 0;
+        b.held_outstanding = 0;
+        b.paced = 0;
         act.push_back(b);
       end
     endfunction
@@ -456,6 +517,8 @@ package vffn_model;
       int needed;
       int sent;
       int ordinal[$];
+      int tokens_before[int];
+      int held_token[int];
       byte xe[WIDTH];
       int up_sum;
       byte h;
@@ -467,6 +530,10 @@ package vffn_model;
       foreach (act[i]) begin
         if (act[i].user) begin
           pending = decode_config(act[i].data);
+          if (act[i].after_requests)
+            tokens_before[i] = tokens.size() + (frame.position > 0);
+          if (act[i].hold_at > 0)
+            held_token[i] = tokens.size() - 1;
           continue;
         end
         e = frame.beat(act[i].last, act[i].source);
@@ -530,6 +597,19 @@ package vffn_model;
         error = "weight packet built from two sent packets";
       if (groups.size() != needed)
         error = $sformatf("weight framing gave %0d groups for %0d", groups.size(), needed);
+      foreach (tokens_before[i])
+        foreach (requests[k])
+          if (requests[k].token < tokens_before[i])
+            act[i].wait_requests = k + 1;
+      foreach (held_token[i]) begin
+        act[i].hold_requests = -1;
+        foreach (requests[k])
+          if (requests[k].token == held_token[i] && act[i].hold_requests < 0)
+            act[i].hold_requests = k + act[i].hold_at;
+        if (act[i].hold_requests < 0 || act[i].hold_requests >= requests.size())
+          error = $sformatf("token %0d has no request %0d to hold for a row cap change", held_token[i],
+                            act[i].hold_at);
+      end
 
       // rows as sent, one packet for each request, with faults
       foreach (requests[i])
diff --git a/tb/vffn_scenarios.sv b/tb/vffn_scenarios.sv
index cddf50d..0e18306 100644
--- a/tb/vffn_scenarios.sv
+++ b/tb/vffn_scenarios.sv
@@ -13,6 +13,11 @@ package vffn_scenarios;
   localparam int RESET_IN_ROWS = 2;      // while a row packet is being sent, after reset_at requests
   localparam int RESET_IN_RESULT = 3;    // at result beat reset_at of the epoch's third token
 
+  // Fabric latencies of the tokens that measure request spacing under the row cap
+  localparam int CAP_LATENCIES[3] = '{0, 100, 200};
+  localparam int CAP_CHANGE_LATENCY = 300;
+  localparam int CAP_HELD_EDGES = 16;    // edges a raised request is held past a cap change
+
   // SURVIVOR PATTERNS
 
   function automatic bits_t per_group(rng r, int count, int survivors);
@@ -167,11 +172,11 @@ package vffn_scenarios;
 
     // Each draw is a statement of its own, because the order in which arguments or operands are
     // evaluated differs between simulators.
-    function void set_config(config_t c);
+    function void set_config(config_t c, int peak = 0, int wait_outstanding = 0);
       logic [63:0] filler;
       filler[63:32] = r.next();
       filler[31:0] = r.next();
-      p.add_config(c, filler);
+      p.add_config(c, filler, peak, wait_outstanding);
       pending = c;
     endfunction
 
@@ -253,7 +258,7 @@ package vffn_scenarios;
 
   // Every token has survivors in its last group while the next token's configuration differs in
   // every field. The configuration for token 3 arrives inside token 2's activation packet.
-  function automatic plan config_change(rng r);
+  function automatic plan config_change(rng r, bit cap_cases);
     builder b = new("config_change", r);
     config_t mid = make_config(40000, 12, 10, 5, 0);
     int index;
@@ -269,9 +274,69 @@ package vffn_scenarios;
     void'(b.token(from_counts(r, 128, '{2, 0, 1, 2})));
     b.set_config(make_config(5000, 11, 11, 6, 0));
     void'(b.token(from_counts(r, 32, '{5})));
+    if (cap_cases)
+      row_cap_changes(b);
     return b.finish();
   endfunction
 
+  // The row cap is set while four requests are outstanding, inside an activation packet and then
+  // between tokens, and cleared the same two ways. The slow fabric keeps a burst of four requests
+  // outstanding for about 430 cycles, and each beat is held back until its case stands.
+  function automatic void row_cap_changes(builder b);
+    config_t open = make_config(20000, 12, 12, 6, 1);
+    config_t capped = make_config(20000, 12, 12, 6, 1, 1);
+    int first = b.p.designs.size();
+    int index;
+
+    b.set_config(open, 4);
+    b.p.hold_last_beat();
+    void'(b.token(from_counts(b.r, 64, '{6, 6})));
+    index = b.prepare(from_counts(b.r, 64, '{4, 4}));
+    b.p.add_packet(index, ACT_BEATS, 1, 8, capped, 2, 4);
+    b.pending = capped;
+
+    b.set_config(open, 4, 2);
+    void'(b.token(from_counts(b.r, 64, '{8, 2})));
+    b.set_config(capped, 2, 4);
+    void'(b.token(from_counts(b.r, 64, '{3, 6})));
+
+    index = b.prepare(from_counts(b.r, 64, '{5, 3}));
+    b.p.add_packet(index, ACT_BEATS, 1, 8, open, 4, 2);
+    b.pending = open;
+    void'(b.token(from_counts(b.r, 64, '{8, 8})));
+
+    held_request_changes(b);
+    for (int t = first; t < b.p.designs.size(); t++)
+      b.p.token_latency[t] = CAP_CHANGE_LATENCY;
+  endfunction
+
+  // Each case holds req_ready low once some requests of a token are taken, so that the next is raised
+  // and waits, and changes the cap around it. The token's first group has no survivor, which gives the
+  // requests before it time to finish. In the first three cases the held request is taken one edge
+  // before the cap beat or on its edge, so that the request after it could rise on edge 1 or 2 after
+  // the beat. Set, it must rise on edge 1 under the old value. Cleared, it must rise on edge 2 and not
+  // before. Set with the held request taken on the beat's edge, it must wait. In the last two cases
+  // the request stays raised for CAP_HELD_EDGES past the change.
+  function automatic void held_request_changes(builder b);
+    config_t open = make_config(20000, 12, 12, 6, 1);
+    config_t capped = make_config(20000, 12, 12, 6, 1, 1);
+
+    // edges 1 and 2
+    void'(b.token(from_counts(b.r, 64, '{0, 6})));
+    b.p.add_cap_change(capped, 2, 3, 1, -1, 1, 2);
+    void'(b.token(from_counts(b.r, 64, '{0, 6})));
+    b.p.add_cap_change(open, 4, 0, 1, -1, 2, 2);
+    void'(b.token(from_counts(b.r, 64, '{0, 6})));
+    b.p.add_cap_change(capped, 2, 0, 1, 0, 0, 2);
+
+    // held across the change
+    void'(b.token(from_counts(b.r, 64, '{0, 6})));
+    b.p.add_cap_change(open, 4, 0, 1, CAP_HELD_EDGES, 0, 2);
+    void'(b.token(from_counts(b.r, 64, '{0, 6})));
+    b.p.add_cap_change(capped, 2, 0, 3, CAP_HELD_EDGES, 0, 4);
+    b.pending = capped;
+  endfunction
+
   function automatic plan short_tokens(rng r);
     builder b = new("short_tokens", r);
     int sizes[8] = '{0, 1, 0, 1, 1, 0, 0, 1};
@@ -299,14 +364,26 @@ package vffn_scenarios;
     return b.finish();
   endfunction
 
-  function automatic plan all_survive(rng r);
+  function automatic plan all_survive(rng r, bit cap_cases);
     builder b = new("all_survive", r);
+    int index;
     b.set_config(make_config(1000, 13, 12, 6, 2));
     void'(b.token(from_counts(r, 96, '{32, 32, 8})));
     b.set_config(make_config(20000, 12, 12, 6, 1));
     void'(b.token(from_counts(r, 64, '{32, 3})));
     b.set_config(make_config(0, 12, 13, 5, 0));
     void'(b.token(from_counts(r, 32, '{5})));
+
+    // Row cap at two, one token of six groups at 25% density for each fabric latency. Each token
+    // starts once the requests before it are all taken, so that its own go under its beat.
+    if (cap_cases)
+      foreach (CAP_LATENCIES[i]) begin
+        b.set_config(make_config(20000, 12, 12, 6, 5, 1), 2);
+        b.p.hold_last_beat();
+        index = b.token(per_group(r, 192, 8));
+        b.p.token_latency[index] = CAP_LATENCIES[i];
+        b.p.spacing_tokens.push_back(index);
+      end
     return b.finish();
   endfunction
 
@@ -475,7 +552,7 @@ package vffn_scenarios;
     void'(b.token(per_group(b.r, 32, 0)));
   endfunction
 
-  function automatic plans_t reset_epochs(rng r);
+  function automatic plans_t reset_epochs(rng r, bit cap_cases);
     plans_t epochs;
     builder b;
     bits_t want;
@@ -515,6 +592,28 @@ package vffn_scenarios;
     void'(b.token(per_group(r, 32, 3)));
     epochs.push_back(b.finish());
 
+    // Row cap set when the reset comes. The next epoch starts without a configuration beat, so only
+    // the reset can have cleared the cap before its burst of four requests.
+    if (cap_cases) begin
+      b = new("reset_row_cap", r);
+      b.p.reset_kind = RESET_IN_ROWS;
+      b.p.reset_at = 4;
+      b.set_config(make_config(r.range(0, 30000), 12, 11, 4, 0, 1), 2);
+      for (int t = 0; t < 2; t++)
+        b.p.token_latency[b.token(per_group(r, 32, 6))] = 200;
+      epochs.push_back(b.finish());
+
+      b = new("reset_cap_cleared", r);
+      b.p.reset_kind = RESET_IN_ROWS;
+      b.p.reset_at = 5;
+      b.p.reset_peak = 4;
+      want = new[1024];
+      for (int n = 0; n < 6; n++)
+        want[n * 5] = 1;
+      b.p.token_latency[b.token(want)] = 200;
+      epochs.push_back(b.finish());
+    end
+
     // The last epoch starts without a configuration beat, so its first token runs with the reset
     // configuration: 1,024 neurons and all shifts 0.
     b = new("reset_last", r);
@@ -528,7 +627,7 @@ package vffn_scenarios;
     return epochs;
   endfunction
 
-  function automatic plans_t build(string test, int seed);
+  function automatic plans_t build(string test, int seed, bit cap_cases = 1);
     rng r = new(seed);
     plans_t epochs;
     case (test)
@@ -536,12 +635,12 @@ package vffn_scenarios;
       "density10": epochs.push_back(density10(r));
       "idle": epochs.push_back(idle(r));
       "random": epochs.push_back(random_traffic(r));
-      "config_change": epochs.push_back(config_change(r));
+      "config_change": epochs.push_back(config_change(r, cap_cases));
       "short_tokens": epochs.push_back(short_tokens(r));
-      "all_survive": epochs.push_back(all_survive(r));
+      "all_survive": epochs.push_back(all_survive(r, cap_cases));
       "malformed": epochs.push_back(malformed(r));
       "arith": epochs.push_back(arith(r));
-      "reset": epochs = reset_epochs(r);
+      "reset": epochs = reset_epochs(r, cap_cases);
       "long_token": epochs.push_back(long_token(r));
       default: ;
     endcase
diff --git a/tb/vffn_tb.sv b/tb/vffn_tb.sv
index ca84a60..8b1df94 100644
--- a/tb/vffn_tb.sv
+++ b/tb/vffn_tb.sv
@@ -11,6 +11,18 @@ module vffn_tb;
   localparam int ERROR_LIMIT = 5;
   localparam int STRAY = -2;                // row_request while stray row beats are sent
   localparam int WEIGHT_HOLD_FROM = 1000;   // first beat of a group at which wgt_tready may drop
+  localparam int CAP_FROM = 2;              // edge after a beat's handshake from which its cap rules a rise
+  localparam int OFFER_LIMIT = 20000;       // cycles a configuration beat may be held back for its case
+
+  // slot life past the fetch latency
+  localparam int REQUEST_CYCLES = 1;        // req_valid rise to handshake
+  localparam int ROW_CYCLES = ROW_BEATS - 1;  // first row beat to last
+  localparam int STATUS_CYCLES = 4;         // last row beat to up pass end
+  localparam int UP_TAIL_CYCLES = 14;       // up pass end to hid_valid
+  localparam int HANDOFF_CYCLES = 2;        // hid_valid to down pass start
+  localparam int DOWN_PASS_CYCLES = ROW_BEATS;
+  localparam int FREE_CYCLES = 2;           // down pass end to the credit's return
+  localparam int RAISE_CYCLES = 1;          // credit to the next req_valid rise
 
   // PORTS
 
@@ -102,6 +114,27 @@ module vffn_tb;
   bit          stall_done;
   longint      stall_end;
 
+  // row cap
+  typedef struct {
+    longint cycle;              // edge at which the configuration beat was taken
+    bit     cap;
+    int     peak;               // expected most outstanding, 0 for none
+    int     reached;            // most outstanding after taking a request raised under it
+  } cap_step_t;
+
+  cap_step_t   cap_steps[$];      // configuration beats of the epoch, after the reset state
+  int          raise_step;        // step under which the waiting request was raised
+  int          request_step[$];   // step of each request taken
+  longint      request_cycle[$];  // edge at which each request was taken
+  int          outstanding_then[2]; // outstanding requests one and two edges ago
+  bit          req_valid_seen;
+  int          offer_wait;
+  bit          ready_held;        // req_ready low for a cap change around a raised request
+  act_beat_t   held_case;         // configuration beat that holds it
+  longint      lead_edge;         // edge at which that beat was taken
+  longint      release_at;        // edge at which the held request is to be taken
+  longint      rise_at;           // edge on which the next request must rise, -1 for any
+
   // REPORTING
 
   function automatic void abort(string message);
@@ -162,6 +195,18 @@ module vffn_tb;
     stall_left = 0;
     stall_done = 0;
     stall_end = 0;
+    cap_steps.delete();
+    cap_steps.push_back('{cycle: -10, cap: 0, peak: current.reset_peak, reached: 0});
+    raise_step = 0;
+    request_step.delete();
+    request_cycle.delete();
+    outstanding_then = '{0, 0};
+    req_valid_seen = 0;
+    offer_wait = 0;
+    ready_held = 0;
+    lead_edge = -10;
+    release_at = -1;
+    rise_at = -1;
   endfunction
 
   // Slots that may still be taken: rows not yet sent in full, and rows sent less than SLOT_HOLD
@@ -176,6 +221,106 @@ module vffn_tb;
     return busy;
   endfunction
 
+  // ROW CAP
+
+  function automatic bit cap_now();
+    return cap_steps.size() > 0 && cap_steps[$].cap;
+  endfunction
+
+  // Step under which a request rose. The bench samples before each edge, so it sees req_valid high one
+  // edge after the edge on which it rose.
+  function automatic int step_at(longint rise);
+    for (int i = cap_steps.size() - 1; i > 0; i--)
+      if (cap_steps[i].cycle + CAP_FROM <= rise)
+        return i;
+    return 0;
+  endfunction
+
+  function automatic void take_config(act_beat_t a);
+    config_t c = decode_config(a.data);
+    int outstanding = req_count - rows_done;
+    if (c.row_cap != cap_now())
+      $display("row cap %0d at cycle %0d with %0d requests outstanding", c.row_cap, cycle, outstanding);
+    if (outstanding < a.wait_outstanding)
+      fail($sformatf("row cap %0d taken with %0d requests outstanding, the case needs %0d", c.row_cap,
+                     outstanding, a.wait_outstanding));
+    if (c.row_cap)
+      latency_wait = 0;
+    cap_steps.push_back('{cycle: cycle, cap: c.row_cap, peak: a.peak, reached: 0});
+
+    // cap change around a held request
+    if (a.hold_at > 0) begin
+      held_case = a;
+      lead_edge = cycle;
+      release_at = cycle + 2 + a.take_edge;
+    end
+    if (a.paced && cycle != lead_edge + 2)
+      fail($sformatf("row cap %0d taken %0d edges after the beat before it, the case needs 2", c.row_cap,
+                     cycle - lead_edge));
+  endfunction
+
+  // Outstanding counts as the fabric sees it, from the request handshake to the last beat of the row.
+  // The block keeps the slot until the down pass ends, so its own count is never lower. A request that
+  // the bench sees rise was decided two edges earlier, when under the cap at most one other may have
+  // been outstanding.
+  function automatic void raise_request();
+    raise_step = step_at(cycle - 1);
+    if (cap_steps[raise_step].cap && outstanding_then[1] > 1)
+      fail($sformatf("request raised under the row cap with %0d outstanding", outstanding_then[1]));
+    if (rise_at >= 0) begin
+      $display("request rose on edge %0d after the row cap beat at cycle %0d", cycle - 1 - lead_edge - 2,
+               lead_edge + 2);
+      if (cycle - 1 != rise_at)
+        fail($sformatf("request rose on edge %0d after the row cap beat, the case needs edge %0d",
+                       cycle - 1 - lead_edge - 2, rise_at - lead_edge - 2));
+      rise_at = -1;
+    end
+  endfunction
+
+  // req_ready is high only on the edge before release_at, so the held request is taken on that edge.
+  function automatic void release_request(int outstanding);
+    $display("held request taken on edge %0d after the row cap beat at cycle %0d, %0d outstanding",
+             cycle - lead_edge - 2, lead_edge + 2, outstanding);
+    if (outstanding < held_case.held_outstanding)
+      fail($sformatf("held request taken with %0d outstanding, the case needs %0d", outstanding,
+                     held_case.held_outstanding));
+    ready_held = 0;
+    if (held_case.rise_edge != 0)
+      rise_at = lead_edge + 2 + held_case.rise_edge;
+  endfunction
+
+  function automatic bit may_offer(act_beat_t a);
+    bit ready = req_count >= a.wait_requests &&
+                (a.wait_outstanding == 0 ||
+                 (cap_steps[$].reached >= cap_steps[$].peak && req_count - rows_done >= a.wait_outstanding));
+    if (ready && a.hold_at > 0) begin
+      if (req_count >= a.hold_requests)
+        ready_held = 1;
+      ready = ready_held && req_pending;
+    end
+    if (ready) begin
+      offer_wait = 0;
+      return 1;
+    end
+    if (++offer_wait > OFFER_LIMIT)
+      abort($sformatf("configuration beat held back for %0d cycles: %0d of %0d requests taken, %0d outstanding, %0d reached of %0d under row cap %0d",
+                      OFFER_LIMIT, req_count, a.wait_requests, req_count - rows_done, cap_steps[$].reached,
+                      cap_steps[$].peak, cap_steps[$].cap));
+    return 0;
+  endfunction
+
+  function automatic void check_cap_steps();
+    foreach (cap_steps[i]) begin
+      if (cap_steps[i].peak == 0)
+        continue;
+      $display("row cap %0d from cycle %0d: %0d requests outstanding at most, %0d expected", cap_steps[i].cap,
+               cap_steps[i].cycle, cap_steps[i].reached, cap_steps[i].peak);
+      if (cap_steps[i].reached != cap_steps[i].peak)
+        fail($sformatf("requests under row cap %0d from cycle %0d reached %0d outstanding, not %0d",
+                       cap_steps[i].cap, cap_steps[i].cycle, cap_steps[i].reached, cap_steps[i].peak));
+    end
+  endfunction
+
   // CHECKS
 
   function automatic void check_quiet();
@@ -217,7 +362,12 @@ module vffn_tb;
                      current.requests[req_count].neuron, current.requests[req_count].token));
     end
     fabric_request.push_back(req_count);
-    fabric_due.push_back(cycle + traffic.range(current.latency_min, current.latency_max));
+    if (req_count < current.requests.size() && current.token_latency.exists(current.requests[req_count].token))
+      fabric_due.push_back(cycle + current.token_latency[current.requests[req_count].token]);
+    else
+      fabric_due.push_back(cycle + traffic.range(current.latency_min, current.latency_max));
+    request_step.push_back(raise_step);
+    request_cycle.push_back(cycle);
     req_count++;
 
     // filler rows for rows lost to two framing errors in a row
@@ -238,7 +388,7 @@ module vffn_tb;
     if (groups_done < current.groups.size()) begin
       g = current.groups[groups_done];
       if (current.latency_rule && slot_known && g.survivors > 0 && req_count == g.requests_before &&
-          busy_slots() < 4) begin
+          busy_slots() < (cap_now() ? 2 : 4)) begin
         latency_wait = 1;
         latency_age = 0;
         latency_group = groups_done;
@@ -248,9 +398,10 @@ module vffn_tb;
     groups_done++;
   endfunction
 
-  function automatic void monitor(bit wgt_hs, bit row_hs, bit req_hs, bit res_hs);
+  function automatic void monitor(bit act_hs, bit wgt_hs, bit row_hs, bit req_hs, bit res_hs);
     frame_event_t e;
     bit discarding;
+    int outstanding;
 
     if ($isunknown({wgt_tready, row_tready, act_tready, req_valid, res_tvalid}))
       fail("unknown value on a ready or valid output");
@@ -263,7 +414,18 @@ module vffn_tb;
     if (res_hs)
       check_result();
 
+    // configuration beats
+    if (act_hs && current.act[act_index].user)
+      take_config(current.act[act_index]);
+
     // requests
+    if (req_valid === 1'b1 && !req_valid_seen) begin
+      raise_request();
+    end else if (rise_at >= 0 && cycle > rise_at) begin
+      fail($sformatf("no request rose on edge %0d after the row cap beat", rise_at - lead_edge - 2));
+      rise_at = -1;
+    end
+    req_valid_seen = req_valid === 1'b1;
     if (req_pending && (req_valid !== 1'b1 || req_index !== req_held))
       fail("request changed or withdrawn before req_ready");
     req_pending = req_valid === 1'b1 && req_ready !== 1'b1;
@@ -322,8 +484,20 @@ module vffn_tb;
         bubble_used = 0;
       end
     end
-    if (req_count - rows_done > 4)
-      fail($sformatf("%0d requests outstanding", req_count - rows_done));
+    outstanding = req_count - rows_done;
+    if (outstanding > 4)
+      fail($sformatf("%0d requests outstanding", outstanding));
+    if (req_hs && cap_steps[request_step[req_count - 1]].reached < outstanding)
+      cap_steps[request_step[req_count - 1]].reached = outstanding;
+    if (req_hs && ready_held)
+      release_request(outstanding);
+
+    // Requests raised before the cap stay outstanding, so the limit of two holds once the newest
+    // request went under the cap.
+    if (outstanding > 2 && cap_steps[request_step[req_count - 1]].cap)
+      fail($sformatf("%0d requests outstanding under the row cap", outstanding));
+    outstanding_then[1] = outstanding_then[0];
+    outstanding_then[0] = outstanding;
 
     // nothing may move while idle
     if (idle_watch && outputs() !== idle_outputs)
@@ -343,10 +517,14 @@ module vffn_tb;
     act_beat_t a;
     packet_t p;
     logic [255:0] junk;
+    bit ready;
 
     if (rst_n !== 1'b1 || hold) begin
       junk = junk256(traffic.next(), 1);
+      // Junk keeps the row cap as it stands, so that a junk configuration beat taken on the first
+      // edges of a reset can never clear the cap in the reset's place.
       if (hold && (act_tvalid !== 1'b1 || act_hs)) begin
+        junk[ROW_CAP_BIT] = cap_now();
         act_tdata <= junk[63:0];
         act_tuser <= junk[64];
         act_tlast <= junk[65];
@@ -372,7 +550,7 @@ module vffn_tb;
       act_index++;
       act_on = 0;
     end
-    if (!act_on && act_index < current.act.size() && row_request != STRAY &&
+    if (!act_on && act_index < current.act.size() && row_request != STRAY && may_offer(current.act[act_index]) &&
         traffic.percent(current.valid_percent)) begin
       a = current.act[act_index];
       act_tdata <= a.data;
@@ -432,7 +610,10 @@ module vffn_tb;
     end
     row_tvalid <= row_on;
 
-    req_ready <= traffic.percent(current.ready_percent);
+    ready = traffic.percent(current.ready_percent);
+    if (ready_held)
+      ready = cycle == release_at - 1;
+    req_ready <= ready;
     if (!stall_done && res_token == current.stall_token && res_beat >= current.stall_beat) begin
       stall_left = current.stall_cycles;
       stall_done = 1;
@@ -475,7 +656,7 @@ module vffn_tb;
         live = 1;
       end
     end else if (live) begin
-      monitor(wgt_hs, row_hs, req_hs, res_hs);
+      monitor(act_hs, wgt_hs, row_hs, req_hs, res_hs);
     end
 
     drive(act_hs, wgt_hs, row_hs);
@@ -548,6 +729,45 @@ module vffn_tb;
     $display("FIGURE cycles_per_group %0d.%0d", tenths / 10, tenths % 10);
   endfunction
 
+  // Request spacing under the row cap, from the first request of a token's second group to its last,
+  // beside the spacing that two slots give: one survivor per half a slot life. The two slots' requests
+  // alternate between a short and a long spacing, so the span holds whole pairs of them.
+  function automatic void report_cap_spacing();
+    int token;
+    int latency;
+    int fetch;
+    int slot_life;
+    int taken[$];
+    int per_group;
+    int span;
+    longint tenths;
+    foreach (current.spacing_tokens[i]) begin
+      token = current.spacing_tokens[i];
+      latency = current.token_latency[token];
+      taken.delete();
+      foreach (current.requests[k])
+        if (current.requests[k].token == token)
+          taken.push_back(k);
+      per_group = taken.size() / (int'(current.tokens[token].cfg.groups) + 1);
+      span = taken.size() - 1 - per_group;
+      span -= span % 2;
+      if (per_group == 0 || span <= 0 || taken[per_group + span] >= request_cycle.size()) begin
+        fail($sformatf("no request spacing for token %0d", token));
+        continue;
+      end
+      tenths = ((request_cycle[taken[per_group + span]] - request_cycle[taken[per_group]]) * 10 * per_group
+                + span / 2) / span;
+      $display("FIGURE capped_cycles_per_group_l%0d %0d.%0d", latency, tenths / 10, tenths % 10);
+
+      // The fabric model takes a row's first beat one edge after the handshake at the earliest.
+      fetch = latency > 1 ? latency : 1;
+      slot_life = REQUEST_CYCLES + fetch + ROW_CYCLES + STATUS_CYCLES + UP_TAIL_CYCLES + HANDOFF_CYCLES
+                  + DOWN_PASS_CYCLES + FREE_CYCLES + RAISE_CYCLES;
+      tenths = per_group * slot_life * 5;
+      $display("FIGURE capped_derived_cycles_per_group_l%0d %0d.%0d", latency, tenths / 10, tenths % 10);
+    end
+  endfunction
+
   initial begin
     clk = 0;
     rst_n = 1;
@@ -602,7 +822,7 @@ module vffn_tb;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.0;
     traffic = new(seed + 1000);
-    epochs = build(test, seed);
+    epochs = build(test, seed, !$test$plusargs("no_row_cap"));
     if (epochs.size() == 0) begin
       $display("BENCH FAIL unknown test %s", test);
       $fatal(1, "unknown test %s", test);
@@ -625,6 +845,7 @@ module vffn_tb;
       wait_live();
       if (i + 1 < epochs.size()) begin
         wait_reset_point(epochs[i]);
+        check_cap_steps();
         apply_reset(epochs[i + 1], 16);
       end else begin
         wait_finished();
@@ -646,6 +867,8 @@ module vffn_tb;
 
     if (test == "workload")
       report_throughput();
+    report_cap_spacing();
+    check_cap_steps();
     if (current.latency_rule)
       $display("request latency checked at %0d of %0d group ends", latency_checks, current.groups.size());
     if (errors > 0) begin
