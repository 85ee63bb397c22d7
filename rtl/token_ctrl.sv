// Gate-side token sequence: gate-copy port, activation broadcast root and up-copy refresh.
module token_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // TOKEN FIFO
  input  logic        token_valid,
  input  logic [30:0] token_threshold,
  input  logic [4:0]  token_gate_shift,
  input  logic [4:0]  token_up_shift,
  input  logic [4:0]  token_hid_shift,
  input  logic [6:0]  token_groups,
  output logic        token_pop,

  // INGRESS WRITES
  input  logic        write_request,
  input  logic [6:0]  write_address,
  input  logic [1:0]  write_seq,
  input  logic [7:0]  write_count,
  output logic        write_grant,
  input  logic        ingress_clock_on,

  // GATE COPY PORT
  output logic        act_gate_ce,
  output logic        act_gate_we,
  output logic [6:0]  act_gate_addr,
  input  logic [63:0] act_gate_rdata,

  // BROADCAST ROOT
  output logic [7:0]  element,
  output logic        element_valid,
  input  logic        element_take,
  output logic [30:0] read_threshold,
  output logic [4:0]  read_gate_shift,
  output logic [4:0]  read_up_shift,
  output logic [4:0]  read_hid_shift,
  output logic [6:0]  read_groups,
  output logic [1:0]  read_seq,

  // UP-COPY REFRESH
  input  logic        upcopy_free,
  output logic        upcopy_write,
  output logic [6:0]  upcopy_addr,
  output logic [63:0] upcopy_data,
  output logic        upcopy_done
);

  logic busy;
  logic refresh_wait;

  // REGION CLOCK
  logic region_enable;
  logic region_clk;

  always_ff @(posedge clk) begin
    region_enable <= rst || busy || token_valid || write_request || refresh_wait;
  end

  clock_gate u_cg_region (
    .clk     (clk),
    .enable  (region_enable),
    .scan_en (scan_en),
    .gclk    (region_clk)
  );

  // READ SIDE STATE
  logic       read_active;
  logic [6:0] read_word;             // next word to read
  logic [6:0] read_group;
  logic       read_last_group;

  // PORT PIPELINE
  // Stage a is the access cycle, b the macro output and c the wrapper read register.
  logic       gate_a;
  logic       gate_b;
  logic       gate_c;
  logic       refresh_a;
  logic       refresh_b;
  logic [6:0] address_b;
  logic       gate_in_flight;

  // BROADCAST WORDS
  logic [63:0] next_word;
  logic        next_valid;
  logic [63:0] word;
  logic        word_valid;
  logic [2:0]  byte_pointer;

  // REFRESH STATE
  logic       refresh_active;
  logic [7:0] refresh_word;          // next word to copy
  logic [1:0] refresh_done_seq;      // last token copied into the up copy
  logic       refresh_armed;         // upcopy_free seen low since the last copy
  logic       refresh_ready;
  logic [1:0] refresh_seq;

  // ACCESS SELECTION
  logic       word_written;
  logic       gate_read;
  logic       refresh_read;
  logic       read_done;
  logic       start;
  logic [1:0] previous_seq;
  logic [7:0] read_limit;
  logic [7:0] refresh_limit;
  logic [7:0] write_limit;

  assign read_last_group = read_group == read_groups;
  assign gate_in_flight  = gate_a || gate_b || gate_c;

  // A word of the token being read must have been written
  assign word_written = (write_seq != read_seq) || (write_count > {1'b0, read_word});

  assign gate_read    = region_enable && read_active && !next_valid && !gate_in_flight && word_written;
  assign refresh_read = region_enable && refresh_active && !refresh_word[7] && !gate_read;
  assign read_done    = gate_read && (read_word == 7'd127) && read_last_group;
  assign start        = region_enable && ingress_clock_on && token_valid
                        && (!read_active || read_done);
  assign token_pop    = start;

  // The next packet overwrites a word only after the last read and the refresh of the
  // previous token have passed it.
  assign previous_seq = write_seq - 2'd1;

  always_comb begin
    if (read_seq == write_seq)
      read_limit = 8'd128;
    else if (read_seq == previous_seq)
      read_limit = !read_active ? 8'd128 : (read_last_group ? {1'b0, read_word} : 8'd0);
    else
      read_limit = 8'd0;

    if (refresh_done_seq == previous_seq)
      refresh_limit = 8'd128;
    else if (refresh_active && (refresh_seq == previous_seq))
      refresh_limit = refresh_word;
    else
      refresh_limit = 8'd0;

    write_limit = (read_limit < refresh_limit) ? read_limit : refresh_limit;
  end

  assign write_grant = region_enable && ingress_clock_on && write_request && !gate_read
                       && !refresh_read && ({1'b0, write_address} < write_limit);

  // READ SEQUENCE
  always_ff @(posedge region_clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_seq    <= 2'd3;
      read_word   <= '0;
      read_group  <= '0;
    end else if (start) begin
      read_active <= 1'b1;
      read_seq    <= read_seq + 2'd1;
      read_word   <= '0;
      read_group  <= '0;
    end else if (gate_read) begin
      read_word <= read_word + 7'd1;
      if (read_word == 7'd127) begin
        if (read_last_group)
          read_active <= 1'b0;
        else
          read_group <= read_group + 7'd1;
      end
    end
  end

  logic config_clk;

  clock_gate u_cg_config (
    .clk     (region_clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    read_threshold  <= token_threshold;
    read_gate_shift <= token_gate_shift;
    read_up_shift   <= token_up_shift;
    read_hid_shift  <= token_hid_shift;
    read_groups     <= token_groups;
  end

  // GATE COPY PORT
  always_ff @(posedge region_clk) begin
    if (rst) begin
      act_gate_ce  <= 1'b0;
      act_gate_we  <= 1'b0;
      gate_a       <= 1'b0;
      gate_b       <= 1'b0;
      gate_c       <= 1'b0;
      refresh_a    <= 1'b0;
      refresh_b    <= 1'b0;
      upcopy_write <= 1'b0;
    end else begin
      act_gate_ce  <= gate_read || refresh_read || write_grant;
      act_gate_we  <= write_grant;
      gate_a       <= gate_read;
      gate_b       <= gate_a;
      gate_c       <= gate_b;
      refresh_a    <= refresh_read;
      refresh_b    <= refresh_a;
      upcopy_write <= refresh_b;
    end
  end

  always_ff @(posedge region_clk) begin
    if (gate_read || refresh_read || write_grant)
      act_gate_addr <= gate_read ? read_word : (refresh_read ? refresh_word[6:0] : write_address);
  end

  always_ff @(posedge region_clk) begin
    if (refresh_a)
      address_b <= act_gate_addr;
    if (refresh_b)
      upcopy_addr <= address_b;
  end

  // The wrapper holds its read register until the next read, so the refresh data is
  // taken from it in the cycle of upcopy_write.
  assign upcopy_data = act_gate_rdata;

  // BROADCAST
  logic root_load;
  logic word_free;
  logic word_clk;
  logic next_clk;
  logic root_clk;

  assign root_load = !element_valid || element_take;
  assign word_free = !word_valid || (root_load && (byte_pointer == 3'd7));

  clock_gate u_cg_next (
    .clk     (region_clk),
    .enable  (gate_c),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_word <= act_gate_rdata;
  end

  clock_gate u_cg_word (
    .clk     (region_clk),
    .enable  (word_free && next_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= next_word;
  end

  clock_gate u_cg_root (
    .clk     (region_clk),
    .enable  (root_load && word_valid),
    .scan_en (scan_en),
    .gclk    (root_clk)
  );

  always_ff @(posedge root_clk) begin
    element <= word[8*byte_pointer +: 8];
  end

  always_ff @(posedge region_clk) begin
    if (rst) begin
      next_valid    <= 1'b0;
      word_valid    <= 1'b0;
      byte_pointer  <= '0;
      element_valid <= 1'b0;
    end else begin
      if (gate_c)
        next_valid <= 1'b1;
      else if (word_free)
        next_valid <= 1'b0;

      if (word_free) begin
        word_valid   <= next_valid;
        byte_pointer <= '0;
      end else if (root_load) begin
        byte_pointer <= byte_pointer + 3'd1;
      end

      if (root_load)
        element_valid <= word_valid;
    end
  end

  // UP-COPY REFRESH
  assign refresh_seq   = refresh_done_seq + 2'd1;
  assign refresh_ready = ((write_seq == refresh_seq) && (write_count == 8'd128))
                         || (write_seq == refresh_seq + 2'd1);
  assign refresh_wait  = !refresh_active && refresh_armed && upcopy_free && refresh_ready;

  always_ff @(posedge region_clk) begin
    if (rst) begin
      refresh_active   <= 1'b0;
      refresh_word     <= '0;
      refresh_done_seq <= 2'd3;
      refresh_armed    <= 1'b1;
      upcopy_done      <= 1'b0;
    end else begin
      upcopy_done <= 1'b0;
      if (refresh_wait) begin
        refresh_active <= 1'b1;
        refresh_word   <= '0;
      end else if (refresh_read) begin
        refresh_word <= refresh_word + 8'd1;
      end

      if (upcopy_write && (upcopy_addr == 7'd127)) begin
        upcopy_done      <= 1'b1;
        refresh_active   <= 1'b0;
        refresh_done_seq <= refresh_seq;
        refresh_armed    <= 1'b0;
      end else if (!upcopy_free) begin
        refresh_armed <= 1'b1;
      end
    end
  end

  assign busy = read_active || act_gate_ce || gate_in_flight || refresh_a || refresh_b
                || upcopy_write || upcopy_done || next_valid || word_valid || element_valid
                || refresh_active || !refresh_armed;

endmodule
