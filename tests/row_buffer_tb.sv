// Unit test of the row buffer and its two 256x128 wrappers against the rows as sent.
`timescale 1ns / 1ps

module row_buffer_tb;

  localparam int SLOTS = 4;
  localparam int ROW_BEATS = 128;
  localparam int RESET_CYCLES = 16;
  localparam int ERROR_LIMIT = 20;
  localparam int IDLE_LIMIT = 5000;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // DEVICE UNDER TEST
  logic                rst_n;
  logic                port_clear;
  logic                rst;
  logic [127:0]        row_tdata;
  logic                row_tvalid;
  logic                row_tlast;
  logic                row_tready;
  logic                desc_valid;
  logic                desc_ready;
  logic                desc_end;
  logic [7:0]          desc_gate;
  logic [4:0]          desc_up_shift;
  logic [4:0]          desc_hid_shift;
  logic                desc_flag;
  logic                head_valid;
  logic                head_end;
  logic [7:0]          head_gate;
  logic [4:0]          head_up_shift;
  logic [4:0]          head_hid_shift;
  logic                head_flag;
  logic [1:0]          head_slot;
  logic                head_pop;
  logic [3:0]          slot_done;
  logic [3:0][7:0]     slot_len;
  logic [3:0]          slot_flag;
  logic [1:0]          fill_slot;
  logic [7:0]          fill_count;
  logic                up_rd_valid;
  logic [1:0]          up_rd_slot;
  logic [6:0]          up_rd_word;
  logic                dn_rd_valid;
  logic [1:0]          dn_rd_slot;
  logic [6:0]          dn_rd_word;
  logic                up_buf_ce;
  logic                up_buf_we;
  logic [7:0]          up_buf_addr;
  logic [127:0]        up_buf_wdata;
  logic                up_hold_low;
  logic [63:0]         up_low_data;
  logic                up_hold_high;
  logic [63:0]         up_high_data;
  logic [1:0][63:0]    up_buf_rdata;
  logic                dn_buf_ce;
  logic                dn_buf_we;
  logic [7:0]          dn_buf_addr;
  logic [127:0]        dn_buf_wdata;
  logic [1:0][63:0]    dn_buf_rdata;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .port_clear (port_clear),
    .rst        (rst)
  );

  row_buffer dut (
    .clk            (clk),
    .rst            (rst),
    .port_clear     (port_clear),
    .scan_en        (1'b0),
    .row_tdata      (row_tdata),
    .row_tvalid     (row_tvalid),
    .row_tlast      (row_tlast),
    .row_tready     (row_tready),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_end       (desc_end),
    .desc_gate      (desc_gate),
    .desc_up_shift  (desc_up_shift),
    .desc_hid_shift (desc_hid_shift),
    .desc_flag      (desc_flag),
    .head_valid     (head_valid),
    .head_end       (head_end),
    .head_gate      (head_gate),
    .head_up_shift  (head_up_shift),
    .head_hid_shift (head_hid_shift),
    .head_flag      (head_flag),
    .head_slot      (head_slot),
    .head_pop       (head_pop),
    .slot_done      (slot_done),
    .slot_len       (slot_len),
    .slot_flag      (slot_flag),
    .fill_slot      (fill_slot),
    .fill_count     (fill_count),
    .up_rd_valid    (up_rd_valid),
    .up_rd_slot     (up_rd_slot),
    .up_rd_word     (up_rd_word),
    .dn_rd_valid    (dn_rd_valid),
    .dn_rd_slot     (dn_rd_slot),
    .dn_rd_word     (dn_rd_word),
    .up_buf_ce      (up_buf_ce),
    .up_buf_we      (up_buf_we),
    .up_buf_addr    (up_buf_addr),
    .up_buf_wdata   (up_buf_wdata),
    .up_hold_low    (up_hold_low),
    .up_low_data    (up_low_data),
    .up_hold_high   (up_hold_high),
    .up_high_data   (up_high_data),
    .dn_buf_ce      (dn_buf_ce),
    .dn_buf_we      (dn_buf_we),
    .dn_buf_addr    (dn_buf_addr),
    .dn_buf_wdata   (dn_buf_wdata)
  );

  sram_1rw_256x128 #(.READ_HOLD(1'b1)) u_up_buf (
    .clk (clk), .scan_en (1'b0),
    .ce (up_buf_ce), .we (up_buf_we), .addr (up_buf_addr), .wdata (up_buf_wdata),
    .hold_low (up_hold_low), .low_data (up_low_data),
    .hold_high (up_hold_high), .high_data (up_high_data),
    .rdata (up_buf_rdata)
  );

  sram_1rw_256x128 #(.READ_HOLD(1'b0)) u_dn_buf (
    .clk (clk), .scan_en (1'b0),
    .ce (dn_buf_ce), .we (dn_buf_we), .addr (dn_buf_addr), .wdata (dn_buf_wdata),
    .hold_low (1'b0), .low_data ('0),
    .hold_high (1'b0), .high_data ('0),
    .rdata (dn_buf_rdata)
  );

  // RANDOM NUMBERS
  // A generator of its own, so that a seed gives the same traffic in every simulator.
  longint unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic logic [127:0] random_beat();
    logic [127:0] beat;
    for (int i = 0; i < 4; i++)
      beat[32 * i +: 32] = next_random();
    return beat;
  endfunction

  // REPORTING
  int    cycle = 0;
  int    errors = 0;
  string phase = "power-up reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d, %s: %s", cycle, phase, message);
  endfunction

  // KNOBS
  int up_stall_percent = 0;      // random up reader stalls
  int up_lag_extra = 0;          // cycles the up reader keeps behind its earliest read
  int up_start_delay_max = 0;    // cycles between up passes
  int up_hold_until = 0;         // no up pass starts before this cycle
  int dn_trailing_percent = 0;   // down passes that stall at random
  int dn_stall_percent = 0;
  int dn_start_extra_max = 4;
  int gap_percent = 0;           // random row_tvalid gaps before a beat
  int gap_max = 6;
  int latency_min = 1;           // fabric latency from the descriptor to the first beat
  int latency_max = 8;
  int marker_percent = 0;        // token end markers among the descriptors
  int desc_spacing_max = 2;

  // STREAM PLAN
  typedef struct {
    logic [127:0] data;
    bit           last;
    int           gap;           // cycles of row_tvalid low before the beat
    int           request;       // request whose latency the beat waits for, or -1
    bit           stray;         // sent only while no request is outstanding
  } beat_t;

  beat_t stream[$];
  int    directed_gap [ROW_BEATS];
  bit    presenting = 0;
  int    present_from = 0;

  // DESCRIPTORS AND REQUESTS
  typedef struct {
    int slot;
    int push_cycle;
    int latency;
    int length;                  // -1 until the row is complete
    bit flag;
  } request_t;

  typedef struct {
    bit         end_marker;
    int         request;
    int         slot;
    logic [7:0] gate;
    logic [4:0] up_shift;
    logic [4:0] hid_shift;
    logic       flag;
  } descriptor_t;

  bit          desc_plan[$];     // 1 for an end marker
  int          latency_plan[$];  // one per planned request, -1 for the knobs
  int          planned_requests = 0;
  request_t    requests[$];
  descriptor_t descriptors[$];   // pushed and not yet popped
  descriptor_t popped;
  bit          offering = 0;
  int          credits = SLOTS;
  int          alloc_slot = 0;
  int          next_desc_at = 0;
  int          free_at[$];

  // REFERENCE
  logic [63:0] up_row [SLOTS][ROW_BEATS];
  logic [63:0] dn_row [SLOTS][ROW_BEATS];
  bit          written [SLOTS][ROW_BEATS];
  int          taken_at [SLOTS][ROW_BEATS];
  int          even_read_at [SLOTS][ROW_BEATS];
  int          outstanding = 0;
  int          write_request = 0;
  int          frame_beat = 0;
  bit          discarding = 0;
  bit          drop_cycles[int];  // cycles in which row_tready must be low
  bit          ready_seen = 0;
  bit          resetting = 1;

  // READERS
  typedef struct {
    int          cycle;
    bit          down;
    int          slot;
    int          word;
    int          request;
    logic [63:0] data;
  } check_t;

  typedef struct {
    int request;
    int ready_at;
  } handoff_t;

  check_t   checks[$];
  handoff_t handoff[$];
  bit       up_active = 0;
  int       up_request;
  int       up_slot;
  int       up_word;
  int       up_next_start = 0;
  int       up_tail_free = 0;
  bit       up_even_now;
  bit       dn_active = 0;
  bit       dn_trailing;
  int       dn_request;
  int       dn_slot;
  int       dn_word;
  int       dn_len;
  bit       dn_even_now;
  int       last_progress = 0;

  // COVERAGE
  int words_checked = 0;
  int up_checked = 0;
  int dn_checked = 0;
  int rows_done = 0;
  int partner_offset [-8:8];     // cycle of an up even read less that of its partner beat
  int partner_at = -10;          // cycle of the last partner beat
  int partner_slot;
  int partner_pair;
  int up_collisions = 0;         // partner beat with an up even read of another pair
  int dn_collisions = 0;         // partner beat with a down even read
  int both_collisions = 0;
  int short_rows = 0;
  int short_end_at = -10;
  int short_next_at = -10;       // cycle of a first beat taken on the edge after a short row
  bit short_next_single;         // that beat is a one-beat row
  int short_followed = 0;        // next row's first beat on the next edge
  int short_up_read = 0;         // and an up even read in that cycle
  int short_dn_read = 0;         // and a down even read in that cycle
  int single_followed = 0;       // as above, the next row one beat long
  int single_up_read = 0;
  int single_dn_read = 0;
  int held_at = -10;             // cycle of such a one-beat row's beat
  bit held_up;                   // with an up even read in that cycle
  bit held_dn;
  bit late_up;                   // and the same reader's next even read two cycles later
  bit late_dn;
  int single_up_late = 0;
  int single_dn_late = 0;
  int single_next = 0;           // next row's first beat three cycles after the one-beat row
  int single_up_tight = 0;       // that beat after a late even read
  int single_dn_tight = 0;
  int first_beat_at = -10;       // cycle of the last first beat of a row
  int single_up_later = 0;       // first beat four to six cycles after a late even read,
  int single_dn_later = 0;       // with another even read of that reader
  int zero_rows = 0;
  int overlong_rows = 0;
  int stray_beats = 0;
  int resets = 0;

  function automatic int clamp(int offset);
    return offset < -8 ? -8 : offset > 8 ? 8 : offset;
  endfunction

  // REFERENCE FRAMING
  // Beats are framed as the interface note states. A descriptor pushed on the edge that
  // takes a beat counts for that beat, as in the row buffer.
  task automatic complete_row(int length, bit flag, bit by_last);
    requests[write_request].length = length;
    requests[write_request].flag = flag;
    outstanding--;
    write_request++;
    rows_done++;
    if (length == 0)
      zero_rows++;
    if (by_last && length % 2 == 1) begin
      drop_cycles[cycle + 1] = 1'b1;
      short_rows++;
      short_end_at = cycle;
    end
  endtask

  task automatic take_beat(logic [127:0] data, bit last);
    int slot;
    last_progress = cycle;
    if (discarding) begin
      if (frame_beat == ROW_BEATS - 1 && outstanding > 0)
        complete_row(0, 1'b1, 1'b0);
      if (last)
        discarding = 0;
      frame_beat = last || frame_beat == ROW_BEATS - 1 ? 0 : frame_beat + 1;
    end else if (outstanding == 0) begin
      stray_beats++;
    end else begin
      slot = requests[write_request].slot;
      up_row[slot][frame_beat] = data[63:0];
      dn_row[slot][frame_beat] = data[127:64];
      written[slot][frame_beat] = 1'b1;
      taken_at[slot][frame_beat] = cycle;
      if (frame_beat == 0)
        first_beat_at = cycle;
      if (frame_beat == 0 && held_at == cycle - 3 && (held_up || held_dn)) begin
        single_next++;
        single_up_tight += late_up;
        single_dn_tight += late_dn;
      end
      if (frame_beat == 0 && short_end_at == cycle - 1) begin
        short_next_at = cycle;
        short_next_single = last;
        if (last)
          single_followed++;
        else
          short_followed++;
      end
      if (frame_beat % 2 == 1) begin
        partner_at = cycle;
        partner_slot = slot;
        partner_pair = frame_beat / 2;
        if (even_read_at[slot][frame_beat - 1] >= 0)
          partner_offset[clamp(even_read_at[slot][frame_beat - 1] - cycle)]++;
      end
      if (last) begin
        complete_row(frame_beat + 1, frame_beat != ROW_BEATS - 1, 1'b1);
        frame_beat = 0;
      end else if (frame_beat == ROW_BEATS - 1) begin
        complete_row(ROW_BEATS, 1'b1, 1'b0);
        overlong_rows++;
        discarding = 1;
        frame_beat = 0;
      end else begin
        frame_beat++;
      end
    end
  endtask

  task automatic push_descriptor();
    descriptor_t d;
    request_t    r;
    d.end_marker = desc_end;
    d.request = -1;
    d.slot = alloc_slot;
    d.gate = desc_gate;
    d.up_shift = desc_up_shift;
    d.hid_shift = desc_hid_shift;
    d.flag = desc_flag;
    if (!desc_end) begin
      r.slot = alloc_slot;
      r.push_cycle = cycle;
      r.latency = range(latency_min, latency_max);
      if (latency_plan.size() > 0) begin
        if (latency_plan[0] >= 0)
          r.latency = latency_plan[0];
        void'(latency_plan.pop_front());
      end
      r.length = -1;
      r.flag = 1'b0;
      d.request = requests.size();
      requests.push_back(r);
      for (int w = 0; w < ROW_BEATS; w++) begin
        written[alloc_slot][w] = 1'b0;
        even_read_at[alloc_slot][w] = -1;
      end
      alloc_slot = (alloc_slot + 1) % SLOTS;
      outstanding++;
    end
    descriptors.push_back(d);
  endtask

  // READ CHECKS
  function automatic string reader(bit down);
    string name = "up";
    if (down)
      name = "down";
    return name;
  endfunction

  function automatic string row_state(int request);
    if (request < requests.size() && requests[request].length >= 0)
      return $sformatf("row of %0d words", requests[request].length);
    return "row not complete";
  endfunction

  task automatic present_read(bit down, int slot, int word, int request);
    check_t c;
    c.cycle = cycle;
    c.down = down;
    c.slot = slot;
    c.word = word;
    c.request = request;
    c.data = down ? dn_row[slot][word] : up_row[slot][word];
    if (!written[slot][word])
      fail($sformatf("%s read of slot %0d word %0d before its beat was taken", reader(down),
                     slot, word));
    else if (requests[request].length >= 0 && word >= requests[request].length)
      fail($sformatf("%s read of slot %0d word %0d past the row's length %0d", reader(down),
                     slot, word, requests[request].length));
    checks.push_back(c);
    last_progress = cycle;
  endtask

  // Read data is taken on the edge that ends the second cycle after the read was presented,
  // as the engines take it.
  task automatic check_returns();
    logic [63:0] got;
    check_t      c;
    while (checks.size() > 0 && checks[0].cycle <= cycle - 3) begin
      c = checks.pop_front();
      got = c.down ? dn_buf_rdata[c.word % 2] : up_buf_rdata[c.word % 2];
      words_checked++;
      if (c.down)
        dn_checked++;
      else
        up_checked++;
      if (got !== c.data)
        fail($sformatf("%s read of slot %0d word %0d in cycle %0d gave %h, expected %h (%s)",
                       reader(c.down), c.slot, c.word, c.cycle, got, c.data, row_state(c.request)));
    end
  endtask

  task automatic check_head();
    if (head_valid !== 1'b1 || head_end !== popped.end_marker)
      fail($sformatf("descriptor head valid %b end %b, expected end %b", head_valid, head_end,
                     popped.end_marker));
    else if (head_gate !== popped.gate || head_up_shift !== popped.up_shift
             || head_hid_shift !== popped.hid_shift || head_flag !== popped.flag
             || (!popped.end_marker && head_slot !== 2'(popped.slot)))
      fail($sformatf("descriptor head slot %0d gate %h shifts %0d %0d flag %b, expected slot %0d gate %h shifts %0d %0d flag %b",
                     head_slot, head_gate, head_up_shift, head_hid_shift, head_flag, popped.slot,
                     popped.gate, popped.up_shift, popped.hid_shift, popped.flag));
  endtask

  // After its first rise following a reset, row_tready stays high but for the one cycle
  // after a row that ends on an even beat.
  task automatic check_ready();
    if (rst === 1'b1 && row_tready !== 1'b0)
      fail("row_tready high during reset");
    if (resetting)
      return;
    if (row_tready === 1'b1)
      ready_seen = 1;
    if (ready_seen && row_tready !== !drop_cycles.exists(cycle - 1))
      fail($sformatf("row_tready %b in cycle %0d, %0sthe cycle after a row that ends on an even beat",
                     row_tready, cycle - 1, drop_cycles.exists(cycle - 1) ? "" : "not "));
    if (drop_cycles.exists(cycle - 1))
      drop_cycles.delete(cycle - 1);
  endtask

  // UP READER
  // Follows the write pointer from the slot status as the up engine does, with stalls of
  // its own, and holds the last word of a pass until the tail is free.
  task automatic up_reader();
    bit done;
    int length;
    int filled;
    bit readable;
    bit rest_zero;
    bit word_last;
    bit issue;

    up_rd_valid <= 1'b0;
    up_even_now = 0;
    if (up_active) begin
      done = slot_done[up_slot];
      length = int'(slot_len[up_slot]);
      filled = fill_slot == 2'(up_slot) ? int'(fill_count) : 0;
      readable = done ? up_word < length : up_word < filled;
      rest_zero = done && up_word >= length;
      word_last = up_word == ROW_BEATS - 1 || rest_zero;
      issue = (readable || rest_zero) && !(word_last && cycle < up_tail_free) && !chance(up_stall_percent);
      if (readable && written[up_slot][up_word] && cycle < taken_at[up_slot][up_word] + 4 + up_lag_extra)
        issue = issue && up_lag_extra == 0;

      if (done && length != requests[up_request].length)
        fail($sformatf("slot %0d done with length %0d, expected %0d", up_slot, length,
                       requests[up_request].length));

      if (issue && readable) begin
        up_rd_valid <= 1'b1;
        up_rd_slot <= 2'(up_slot);
        up_rd_word <= 7'(up_word);
        present_read(1'b0, up_slot, up_word, up_request);
        if (up_word % 2 == 0) begin
          up_even_now = 1;
          even_read_at[up_slot][up_word] = cycle;
          if (written[up_slot][up_word + 1])
            partner_offset[clamp(cycle - taken_at[up_slot][up_word + 1])]++;
          if (partner_at == cycle && !(partner_slot == up_slot && partner_pair == up_word / 2))
            up_collisions++;
        end
      end

      if (issue) begin
        if (word_last) begin
          up_active = 0;
          up_tail_free = cycle + 14;
          up_next_start = cycle + range(0, up_start_delay_max);
          handoff.push_back('{request: up_request, ready_at: cycle + 16 + range(0, dn_start_extra_max)});
        end else begin
          up_word++;
        end
      end
    end

    head_pop <= 1'b0;
    if (!up_active && descriptors.size() > 0 && cycle >= up_next_start && cycle >= up_hold_until) begin
      popped = descriptors.pop_front();
      head_pop <= 1'b1;
      if (!popped.end_marker) begin
        up_active = 1;
        up_request = popped.request;
        up_slot = requests[up_request].slot;
        up_word = 0;
      end
    end
  endtask

  // DOWN READER
  // Reads every word of a complete slot in order, one a cycle, as the down engine does.
  // A trailing pass stalls at random, like a first pass behind the drain.
  task automatic dn_reader();
    handoff_t h;
    int       slot;

    dn_rd_valid <= 1'b0;
    dn_even_now = 0;
    if (dn_active && !(dn_trailing && chance(dn_stall_percent))) begin
      if (dn_word < dn_len) begin
        dn_rd_valid <= 1'b1;
        dn_rd_slot <= 2'(dn_slot);
        dn_rd_word <= 7'(dn_word);
        present_read(1'b1, dn_slot, dn_word, dn_request);
        if (dn_word % 2 == 0) begin
          dn_even_now = 1;
          if (partner_at == cycle)
            dn_collisions++;
        end
      end
      if (dn_word == ROW_BEATS - 1) begin
        dn_active = 0;
        free_at.push_back(cycle + 2);
      end else begin
        dn_word++;
      end
    end

    if (!dn_active && handoff.size() > 0 && cycle >= handoff[0].ready_at) begin
      h = handoff[0];
      slot = requests[h.request].slot;
      void'(handoff.pop_front());
      if (slot_done[slot] !== 1'b1) begin
        fail($sformatf("slot %0d not done after its up pass", slot));
        free_at.push_back(cycle + 2);
      end else begin
        dn_active = 1;
        dn_request = h.request;
        dn_slot = slot;
        dn_word = 0;
        dn_len = int'(slot_len[slot]);
        dn_trailing = chance(dn_trailing_percent);
        if (dn_len != requests[h.request].length || slot_flag[slot] !== requests[h.request].flag)
          fail($sformatf("slot %0d complete with length %0d flag %b, expected %0d flag %b", slot, dn_len,
                         slot_flag[slot], requests[h.request].length, requests[h.request].flag));
      end
    end
  endtask

  // REQUESTER
  // Stands for the row requests and their slot credits. A credit comes back two cycles
  // after the down reader's last read of the slot.
  task automatic requester(bit taken);
    if (desc_valid && !taken)
      return;
    desc_valid <= 1'b0;
    offering = 0;
    if (desc_plan.size() == 0 || cycle < next_desc_at || (stream.size() > 0 && stream[0].stray))
      return;
    if (!desc_plan[0] && credits == 0)
      return;
    desc_valid <= 1'b1;
    desc_end <= desc_plan[0];
    desc_gate <= 8'(next_random());
    desc_up_shift <= 5'(next_random());
    desc_hid_shift <= 5'(next_random());
    desc_flag <= 1'(next_random());
    offering = 1;
    if (!desc_plan[0])
      credits--;
    void'(desc_plan.pop_front());
    next_desc_at = cycle + 1 + range(0, desc_spacing_max);
  endtask

  // FABRIC
  // A beat waits for its gap, a row's first beat also for the latency of its request, and a
  // stray beat until no request is outstanding. A presented beat stays until it is taken.
  task automatic stream_driver();
    beat_t b;
    bit    go;
    if (!presenting && stream.size() > 0 && cycle >= present_from) begin
      b = stream[0];
      go = 1;
      if (b.request >= 0)
        go = b.request < requests.size() && cycle >= requests[b.request].push_cycle + requests[b.request].latency - 1;
      if (b.stray)
        go = resetting || (outstanding == 0 && !desc_valid && !offering);
      if (go) begin
        presenting = 1;
        row_tvalid <= 1'b1;
        row_tdata <= b.data;
        row_tlast <= b.last;
      end
    end
    if (!presenting) begin
      row_tvalid <= 1'b0;
      row_tdata <= random_beat();
      row_tlast <= 1'(next_random());
    end
  endtask

  // CYCLE
  // Every part works on the values before the edge, as registered logic does, in a fixed
  // order: returns, handshakes, readers, requests, then the stream.
  always @(posedge clk) begin
    bit    desc_taken;
    bit    beat_taken;
    beat_t b;

    cycle++;
    desc_taken = desc_valid === 1'b1 && desc_ready === 1'b1;
    beat_taken = row_tvalid === 1'b1 && row_tready === 1'b1;

    check_returns();
    check_ready();
    if (head_pop === 1'b1)
      check_head();

    if (desc_taken && !resetting)
      push_descriptor();
    if (beat_taken) begin
      b = stream.pop_front();
      presenting = 0;
      if (!resetting)
        take_beat(b.data, b.last);
      present_from = stream.size() > 0 ? cycle + stream[0].gap : cycle;
    end
    while (free_at.size() > 0 && free_at[0] <= cycle) begin
      void'(free_at.pop_front());
      credits++;
    end

    if (resetting) begin
      up_rd_valid <= 1'b0;
      dn_rd_valid <= 1'b0;
      head_pop <= 1'b0;
      desc_valid <= 1'b0;
      offering = 0;
    end else begin
      up_reader();
      dn_reader();
      if (up_even_now && dn_even_now && partner_at == cycle)
        both_collisions++;
      if (short_next_at == cycle && short_next_single) begin
        single_up_read += up_even_now;
        single_dn_read += dn_even_now;
        held_at = cycle;
        held_up = up_even_now;
        held_dn = dn_even_now;
        late_up = 0;
        late_dn = 0;
      end else if (short_next_at == cycle) begin
        short_up_read += up_even_now;
        short_dn_read += dn_even_now;
      end
      if (held_at == cycle - 2) begin
        late_up = held_up && up_even_now;
        late_dn = held_dn && dn_even_now;
        single_up_late += late_up;
        single_dn_late += late_dn;
      end
      if (first_beat_at == cycle && held_at >= cycle - 6 && held_at <= cycle - 4) begin
        single_up_later += late_up && up_even_now;
        single_dn_later += late_dn && dn_even_now;
      end
      requester(desc_taken);
    end
    stream_driver();
  end

  // SCENARIO
  function automatic int random_gap();
    return chance(gap_percent) ? range(1, gap_max) : 0;
  endfunction

  task automatic plan_row(int length, int latency = -1);
    beat_t b;
    int    request = planned_requests++;
    if (chance(marker_percent))
      desc_plan.push_back(1'b1);
    desc_plan.push_back(1'b0);
    latency_plan.push_back(latency);
    for (int i = 0; i < length; i++) begin
      b.data = random_beat();
      b.last = i == length - 1;
      b.gap = directed_gap[i] > 0 ? directed_gap[i] : random_gap();
      b.request = i == 0 ? request : -1;
      b.stray = 0;
      stream.push_back(b);
    end
  endtask

  // A packet past the row length with its last flag on beat BEATS-1 takes ROWS requests:
  // one full row and a zero row for every 128 beats discarded after it.
  task automatic plan_overlong(int beats, int rows);
    beat_t b;
    for (int r = 0; r < rows; r++) begin
      desc_plan.push_back(1'b0);
      latency_plan.push_back(-1);
    end
    planned_requests += rows;
    for (int i = 0; i < beats; i++) begin
      b.data = random_beat();
      b.last = i == beats - 1;
      b.gap = random_gap();
      b.request = i == 0 ? planned_requests - 1 : -1;
      b.stray = 0;
      stream.push_back(b);
    end
  endtask

  task automatic plan_stray(int beats, bit last);
    beat_t b;
    for (int i = 0; i < beats; i++) begin
      b.data = random_beat();
      b.last = last && i == beats - 1;
      b.gap = random_gap();
      b.request = -1;
      b.stray = 1;
      stream.push_back(b);
    end
  endtask

  task automatic clear_gaps();
    foreach (directed_gap[i])
      directed_gap[i] = 0;
  endtask

  task automatic finish_test(bit complete);
    $display("row buffer test: %0d words checked (%0d up, %0d down) over %0d rows, %0d cycles",
             words_checked, up_checked, dn_checked, rows_done, cycle);
    $display("up even reads by cycle from their partner beat:");
    for (int d = -6; d <= 3; d++)
      $display("  %3d  %0d", d, partner_offset[d]);
    $display("write collisions with up reads %0d, with down reads %0d, with both %0d", up_collisions,
             dn_collisions, both_collisions);
    $display("short rows %0d, followed at once %0d, with an even read in the next cycle %0d up and %0d down",
             short_rows, short_followed, short_up_read, short_dn_read);
    $display("one-beat rows followed at once after a short row %0d, with an even read in the next cycle %0d up and %0d down",
             single_followed, single_up_read, single_dn_read);
    $display("  and another even read two cycles later %0d up and %0d down, next row three cycles later %0d, after both reads %0d up and %0d down,",
             single_up_late, single_dn_late, single_next, single_up_tight, single_dn_tight);
    $display("  next row four to six cycles later with a third even read %0d up and %0d down", single_up_later,
             single_dn_later);
    $display("zero rows %0d, rows past 128 beats %0d, stray beats %0d, resets %0d", zero_rows, overlong_rows,
             stray_beats, resets);

    // The stimulus must reach each case, so a change to it cannot quietly drop one.
    if (complete) begin
      for (int d = -3; d <= 2; d++)
        if (partner_offset[d] < 8)
          fail($sformatf("only %0d up even reads %0d cycles from their partner beat", partner_offset[d], d));
      if (up_collisions < 100 || dn_collisions < 100 || both_collisions < 20)
        fail("too few collisions of writes and even reads");
      if (short_rows < 40 || short_followed < 20 || short_up_read < 8 || short_dn_read < 8)
        fail("too few short rows followed at once by the next row");
      if (single_followed < 10 || single_up_read < 4 || single_dn_read < 4)
        fail("too few one-beat rows followed at once after a short row");
      if (single_up_late < 16 || single_dn_late < 8 || single_next < 16 || single_up_tight < 12 || single_dn_tight < 4
          || single_up_later < 8 || single_dn_later < 4)
        fail("too few one-beat rows whose write waits for a second even read or meets the next row");
      if (zero_rows < 3 || overlong_rows < 5 || stray_beats < 10 || resets < 5)
        fail("too few framing cases or resets");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // The test ends early once it has stopped moving or has reported enough errors.
  task automatic next_cycle();
    @(negedge clk);
    if (cycle - last_progress > IDLE_LIMIT || errors >= ERROR_LIMIT) begin
      if (errors < ERROR_LIMIT)
        fail($sformatf("no progress: %0d beats planned, %0d requests outstanding, up pass %b, down pass %b",
                       stream.size(), outstanding, up_active, dn_active));
      finish_test(1'b0);
    end
  endtask

  task automatic wait_idle();
    while (!(stream.size() == 0 && !presenting && desc_plan.size() == 0 && !desc_valid
             && descriptors.size() == 0 && !up_active && !dn_active && handoff.size() == 0
             && free_at.size() == 0 && checks.size() == 0 && outstanding == 0 && credits == SLOTS))
      next_cycle();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // The beat on the port stays valid through the reset and is taken after it as a stray beat,
  // like STRAY further beats presented from the first cycle after rst_n rises.
  task automatic pulse_reset(int length, int stray);
    beat_t held;
    bit    holding;
    @(negedge clk);
    rst_n = 1'b0;
    resetting = 1;
    resets++;
    holding = presenting;
    if (holding)
      held = stream[0];
    stream.delete();
    if (holding) begin
      held.stray = 1;
      held.request = -1;
      stream.push_back(held);
    end
    desc_plan.delete();
    latency_plan.delete();
    wait_cycles(length);
    rst_n = 1'b1;
    plan_stray(stray, 1'b1);
    do
      @(negedge clk);
    while (rst !== 1'b0);
    model_reset();
  endtask

  task automatic model_reset();
    requests.delete();
    descriptors.delete();
    handoff.delete();
    free_at.delete();
    credits = SLOTS;
    alloc_slot = 0;
    planned_requests = 0;
    outstanding = 0;
    write_request = 0;
    frame_beat = 0;
    discarding = 0;
    up_active = 0;
    dn_active = 0;
    up_next_start = cycle;
    up_tail_free = 0;
    drop_cycles.delete();
    short_end_at = -10;
    short_next_at = -10;
    ready_seen = 0;
    foreach (written[s, w]) begin
      written[s][w] = 1'b0;
      even_read_at[s][w] = -1;
    end
    last_progress = cycle;
    resetting = 0;
  endtask

  task automatic wait_row_beats(int request, int beats);
    while (write_request < request || (write_request == request && frame_beat < beats && !discarding))
      next_cycle();
  endtask

  // PHASES
  task automatic full_rate();
    phase = "back-to-back rows at full rate";
    latency_min = 1;
    latency_max = 2;
    for (int i = 0; i < 12; i++)
      plan_row(ROW_BEATS);
    wait_idle();
  endtask

  // A gap of one to six cycles between beats 2p and 2p+1 while the up reader waits at the
  // write pointer, at several p in each row and in short rows ending on either beat.
  task automatic partner_gaps();
    phase = "partner beat gaps";
    latency_min = 1;
    latency_max = 3;
    for (int gap = 1; gap <= 6; gap++) begin
      clear_gaps();
      foreach (directed_gap[i])
        if (i % 2 == 1 && (i < 6 || i == 19 || i == 21 || i == 63 || i == 95 || i > 123))
          directed_gap[i] = gap;
      plan_row(ROW_BEATS);
      plan_row(ROW_BEATS);
      plan_row(22);
      plan_row(21);
      plan_row(ROW_BEATS);
      wait_idle();
    end
    clear_gaps();
  endtask

  // The up reader held one to three cycles behind, so that partner writes meet its even
  // reads, and the down reader started at random offsets.
  task automatic collisions();
    phase = "phase collisions";
    dn_start_extra_max = 7;
    for (int lag = 0; lag <= 3; lag++) begin
      up_lag_extra = lag;
      for (int i = 0; i < 5; i++)
        plan_row(ROW_BEATS);
      gap_percent = 10;
      for (int i = 0; i < 3; i++)
        plan_row(ROW_BEATS);
      gap_percent = 0;
      wait_idle();
    end
    up_lag_extra = 0;
  endtask

  // Two full rows keep the down reader busy while a short row arrives, and the short row's
  // latency lets the next request out first, so that the next row follows its last beat at
  // once. The up reader runs in either phase. An even read in the cycle after the short row's
  // last beat holds that word in the skid register while the next row's first beat is taken,
  // and the word must still be written with its own low half.
  task automatic short_rows_phase();
    int lengths[12] = '{1, 2, 3, 4, 5, 7, 31, 63, 64, 65, 126, 127};
    int odd_lengths[5] = '{1, 3, 7, 63, 127};
    int held_lengths[8] = '{21, 33, 45, 63, 85, 101, 117, 127};
    phase = "short rows";
    for (int lag = 0; lag <= 3; lag++) begin
      up_lag_extra = lag;
      foreach (lengths[i]) begin
        plan_row(ROW_BEATS, 1);
        plan_row(ROW_BEATS, 1);
        plan_row(lengths[i], 12);
        plan_row(ROW_BEATS, 1);
        wait_idle();
      end
      plan_row(ROW_BEATS, 1);
      plan_row(1, 12);
      plan_row(1, 1);
      plan_row(3, 1);
      plan_row(ROW_BEATS, 1);
      wait_idle();
    end

    // A one-beat row after a short row also ends on an even beat, so both last words want the
    // skid register on consecutive edges. With an even read in between, the one-beat row's
    // word waits in the merge register.
    phase = "one-beat rows after short rows";
    for (int lag = 0; lag <= 3; lag++) begin
      up_lag_extra = lag;
      foreach (odd_lengths[i]) begin
        plan_row(ROW_BEATS, 1);
        plan_row(ROW_BEATS, 1);
        plan_row(odd_lengths[i], 12);
        plan_row(1, 1);
        plan_row(ROW_BEATS, 1);
        wait_idle();
      end
    end

    // Four rows fit the slots, so the last one follows the one-beat row as soon as row_tready
    // lets it. The waiting word must then be written before that first beat reaches the merge
    // register, even when the reader's next even read delays it by a cycle. The down reader is
    // still on the first row while the short row arrives. A gap of three or five cycles puts
    // that first beat one or three cycles later, in step with the reader's even reads, at a
    // time when nothing else may keep the row buffer's control clock running.
    phase = "one-beat rows after short rows, next row at once";
    for (int lag = 0; lag <= 3; lag++) begin
      up_lag_extra = lag;
      foreach (held_lengths[i]) begin
        for (int later = 0; later <= 1; later++) begin
          plan_row(ROW_BEATS, 1);
          plan_row(held_lengths[i], 12);
          plan_row(1, 1);
          directed_gap[0] = later ? 3 + 2 * ((i + lag) % 2) : 0;
          plan_row(ROW_BEATS, 1);
          clear_gaps();
          wait_idle();
        end
      end
    end
    up_lag_extra = 0;
  endtask

  task automatic framing();
    phase = "stray beats";
    plan_stray(3, 1'b0);
    plan_row(ROW_BEATS);
    wait_idle();
    plan_stray(1, 1'b1);
    plan_stray(4, 1'b1);
    plan_row(5);
    plan_row(ROW_BEATS);
    wait_idle();

    phase = "zero-length and over-long packets";
    plan_overlong(2 * ROW_BEATS + 5, 2);
    plan_row(ROW_BEATS);
    wait_idle();
    plan_overlong(2 * ROW_BEATS, 2);
    plan_row(33);
    plan_row(ROW_BEATS);
    wait_idle();
    plan_overlong(200, 1);
    plan_row(ROW_BEATS);
    wait_idle();
    plan_overlong(3 * ROW_BEATS + 3, 3);
    plan_row(1);
    plan_row(ROW_BEATS);
    wait_idle();
  endtask

  // The readers start only once all four slots hold complete rows, so that the write pointer
  // has come round to the slot they read first. Stray beats, discarded beats or a reset come
  // in between.
  task automatic held_readers();
    phase = "readers behind a full buffer, stray beats";
    up_hold_until = cycle + 1000;
    for (int i = 0; i < SLOTS; i++)
      plan_row(ROW_BEATS);
    plan_stray(5, 1'b0);
    while (stream.size() > 0)
      next_cycle();
    wait_cycles(20);
    up_hold_until = 0;
    wait_idle();

    phase = "readers behind a full buffer, discarded beats";
    up_hold_until = cycle + 1000;
    for (int i = 0; i < SLOTS - 1; i++)
      plan_row(ROW_BEATS);
    plan_overlong(ROW_BEATS + 41, 1);
    while (stream.size() > 0)
      next_cycle();
    wait_cycles(20);
    up_hold_until = 0;
    wait_idle();

    phase = "readers behind a full buffer after a reset";
    clear_gaps();
    directed_gap[31] = 20;
    plan_row(ROW_BEATS);
    clear_gaps();
    wait_row_beats(planned_requests - 1, 31);
    pulse_reset(RESET_CYCLES, 0);
    up_hold_until = cycle + 1000;
    for (int i = 0; i < SLOTS; i++)
      plan_row(1);
    while (stream.size() > 0)
      next_cycle();
    wait_cycles(20);
    up_hold_until = 0;
    wait_idle();
  endtask

  task automatic resets_phase();
    int request;
    phase = "reset while the up reader waits for a partner beat";
    clear_gaps();
    directed_gap[41] = 6;
    request = planned_requests;
    plan_row(ROW_BEATS);
    plan_row(ROW_BEATS);
    clear_gaps();
    wait_row_beats(request, 41);
    wait_cycles(5);
    pulse_reset(RESET_CYCLES, 3);
    plan_row(ROW_BEATS);
    plan_row(9);
    plan_row(ROW_BEATS);
    wait_idle();

    phase = "reset in a row at full rate";
    request = planned_requests;
    plan_row(ROW_BEATS);
    plan_row(ROW_BEATS);
    wait_row_beats(request, 77);
    pulse_reset(RESET_CYCLES, 0);
    plan_row(ROW_BEATS);
    plan_row(ROW_BEATS);
    wait_idle();

    phase = "reset after the last beat of a short row";
    request = planned_requests;
    plan_row(33, 12);
    plan_row(ROW_BEATS, 1);
    wait_row_beats(request + 1, 0);
    pulse_reset(RESET_CYCLES, 1);
    plan_row(7);
    plan_row(ROW_BEATS);
    wait_idle();

    phase = "reset while beats are discarded";
    request = planned_requests;
    plan_overlong(300, 2);
    wait_row_beats(request + 1, 0);
    wait_cycles(50);
    pulse_reset(RESET_CYCLES, 2);
    plan_row(ROW_BEATS);
    wait_idle();

    phase = "long reset while idle";
    pulse_reset(3 * RESET_CYCLES, 4);
    plan_row(ROW_BEATS);
    plan_row(2);
    plan_row(ROW_BEATS);
    wait_idle();
  endtask

  task automatic random_phase(int rows);
    int length;
    phase = "random traffic";
    for (int i = 0; i < rows; i++) begin
      if (i % 10 == 0) begin
        up_stall_percent = range(0, 3) * 10;
        up_lag_extra = chance(30) ? range(1, 3) : 0;
        up_start_delay_max = chance(20) ? range(100, 600) : range(0, 20);
        dn_trailing_percent = range(0, 2) * 40;
        dn_stall_percent = range(1, 4) * 10;
        dn_start_extra_max = range(0, 30);
        gap_percent = range(0, 3) * 10;
        gap_max = chance(50) ? 6 : 12;
        latency_min = range(1, 20);
        latency_max = latency_min + range(0, 60);
        marker_percent = 15;
      end

      if (chance(2)) begin
        wait_cycles(range(0, 300));
        length = RESET_CYCLES + range(0, 8);
        pulse_reset(length, range(0, 3));
      end else if (chance(2)) begin
        wait_idle();
        length = range(1, 6);
        plan_stray(length, chance(50));
      end

      if (chance(6)) begin
        foreach (directed_gap[g])
          if (g % 2 == 1 && chance(20))
            directed_gap[g] = range(1, 6);
        plan_row(ROW_BEATS);
        clear_gaps();
      end else if (chance(4)) begin
        length = range(ROW_BEATS + 1, 2 * ROW_BEATS + 60);
        plan_overlong(length, 1 + (length - ROW_BEATS) / ROW_BEATS);
      end else if (chance(12)) begin
        plan_row(range(1, ROW_BEATS - 1));
      end else begin
        plan_row(ROW_BEATS);
      end
      while (stream.size() > 3 * ROW_BEATS)
        next_cycle();
    end
    wait_idle();
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) << 20);
    repeat (4)
      void'(next_random());
    $display("row buffer test, seed %0d", seed);

    foreach (partner_offset[d])
      partner_offset[d] = 0;
    clear_gaps();
    rst_n = 1'b0;
    row_tvalid = 1'b0;
    row_tdata = '0;
    row_tlast = 1'b0;
    desc_valid = 1'b0;
    desc_end = 1'b0;
    desc_gate = '0;
    desc_up_shift = '0;
    desc_hid_shift = '0;
    desc_flag = 1'b0;
    head_pop = 1'b0;
    up_rd_valid = 1'b0;
    up_rd_slot = '0;
    up_rd_word = '0;
    dn_rd_valid = 1'b0;
    dn_rd_slot = '0;
    dn_rd_word = '0;

    // power-up reset
    wait_cycles(RESET_CYCLES + 4);
    rst_n = 1'b1;
    do
      @(negedge clk);
    while (rst !== 1'b0);
    model_reset();

    full_rate();
    partner_gaps();
    collisions();
    short_rows_phase();
    framing();
    held_readers();
    resets_phase();
    random_phase(200);
    finish_test(1'b1);
  end

endmodule
