// Activation ingress: configuration beats, packet framing, token FIFO and gate-copy writes.
module act_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_clear,
  input  logic        scan_en,

  // ACTIVATION STREAM
  input  logic [63:0] act_tdata,
  input  logic        act_tuser,
  input  logic        act_tvalid,
  input  logic        act_tlast,
  output logic        act_tready,

  // TOKEN FIFO
  output logic        token_valid,
  output logic [30:0] token_threshold,
  output logic [4:0]  token_gate_shift,
  output logic [4:0]  token_up_shift,
  output logic [4:0]  token_hid_shift,
  output logic [6:0]  token_groups,
  input  logic        token_pop,

  // GATE COPY WRITES
  output logic        write_request,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  input  logic        write_grant,
  output logic [1:0]  write_seq,         // token sequence of the packet being written
  output logic [7:0]  write_count,       // words written of that packet
  output logic [3:0]  act_flags,         // framing flag of each packet by sequence
  output logic        clock_on
);

  localparam logic [1:0] MODE_STREAM  = 2'd0;
  localparam logic [1:0] MODE_PAD     = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;
  localparam logic [1:0] MODE_ZERO    = 2'd3;

  localparam int CONFIG = 53;        // threshold, three shifts and the group count

  logic busy;

  // REGION CLOCK
  logic valid_seen;
  logic region_enable;
  logic region_clk;

  always_ff @(posedge clk) begin
    valid_seen <= act_tvalid;
  end

  // A waiting sender wakes the region, and ready follows one cycle later
  always_ff @(posedge clk) begin
    region_enable <= rst || busy || valid_seen;
  end

  clock_gate u_cg_region (
    .clk     (clk),
    .enable  (region_enable),
    .scan_en (scan_en),
    .gclk    (region_clk)
  );

  assign clock_on = region_enable;

  // HANDSHAKE CLOCK
  // The port clear opens this gate directly, not through the registered region
  // enable, so the handshake register clears on the first edge after the clear
  // whatever state the region gate powered up in.
  logic ready_clk;

  clock_gate u_cg_ready (
    .clk     (clk),
    .enable  (rst || port_clear || region_enable),
    .scan_en (scan_en),
    .gclk    (ready_clk)
  );

  // INPUT REGISTER
  logic        input_clk;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_user;
  logic        in_last;
  logic        handshake;
  logic        release_beat;

  assign handshake = act_tvalid && act_tready;

  clock_gate u_cg_input (
    .clk     (region_clk),
    .enable  (act_tready),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  // The register is free in every ready cycle, so it loads without looking at valid
  always_ff @(posedge input_clk) begin
    in_data <= act_tdata;
    in_user <= act_tuser;
    in_last <= act_tlast;
  end

  always_ff @(posedge region_clk) begin
    if (rst)
      in_valid <= 1'b0;
    else if (handshake)
      in_valid <= 1'b1;
    else if (release_beat)
      in_valid <= 1'b0;
  end

  // Ready is registered, so it stays low for a cycle after each beat
  always_ff @(posedge ready_clk) begin
    if (rst || port_clear)
      act_tready <= 1'b0;
    else
      act_tready <= !act_tready && !(in_valid && !release_beat) && valid_seen;
  end

  // FRAMING STATE
  logic [1:0]        mode;
  logic              zero_then_discard;
  logic              in_packet;          // FIFO entry pushed, words still to write
  logic [6:0]        beat_index;         // next word of the packet
  logic [6:0]        discard_run;
  logic              packet_flag;
  logic [CONFIG-1:0] pending;
  logic [CONFIG-1:0] run_config;         // pending set at the first beat of a discard run
  logic [1:0]        fifo_count;

  logic config_beat;
  logic data_beat;
  logic push;
  logic last_word;
  logic complete;
  logic complete_flag;
  logic run_start;

  assign config_beat = in_valid && in_user;
  assign data_beat   = in_valid && !in_user;
  assign last_word   = beat_index == 7'd127;
  assign run_start   = data_beat && (mode == MODE_DISCARD) && (discard_run == 7'd0);

  assign push = (fifo_count != 2'd2) && !in_packet
                && ((data_beat && (mode == MODE_STREAM)) || (mode == MODE_ZERO));

  assign write_request = in_packet
                         && ((mode == MODE_PAD) || (mode == MODE_ZERO)
                             || (data_beat && (mode == MODE_STREAM)));
  assign write_address = beat_index;

  assign release_beat = config_beat
                        || (data_beat && (mode == MODE_DISCARD))
                        || (write_grant && (mode == MODE_STREAM));

  assign complete      = write_grant && last_word;
  assign complete_flag = packet_flag || (mode != MODE_STREAM) || !in_last;

  always_ff @(posedge region_clk) begin
    if (rst) begin
      mode              <= MODE_STREAM;
      zero_then_discard <= 1'b0;
      in_packet         <= 1'b0;
      beat_index        <= '0;
      discard_run       <= '0;
      packet_flag       <= 1'b0;
    end else if (push) begin
      in_packet   <= 1'b1;
      beat_index  <= '0;
      packet_flag <= mode == MODE_ZERO;
    end else if (write_grant) begin
      beat_index <= beat_index + 7'd1;
      if (last_word)
        in_packet <= 1'b0;

      case (mode)
        MODE_STREAM: begin
          if (in_last && !last_word) begin
            mode        <= MODE_PAD;
            packet_flag <= 1'b1;
          end else if (!in_last && last_word) begin
            mode        <= MODE_DISCARD;
            discard_run <= '0;
          end
        end
        MODE_PAD: begin
          if (last_word)
            mode <= MODE_STREAM;
        end
        MODE_ZERO: begin
          if (last_word)
            mode <= zero_then_discard ? MODE_DISCARD : MODE_STREAM;
        end
        default: begin
        end
      endcase
    end else if (data_beat && (mode == MODE_DISCARD)) begin
      if (discard_run == 7'd127) begin
        mode              <= MODE_ZERO;
        zero_then_discard <= !in_last;
        discard_run       <= '0;
      end else if (in_last) begin
        mode        <= MODE_STREAM;
        discard_run <= '0;
      end else begin
        discard_run <= discard_run + 7'd1;
      end
    end
  end

  // PENDING CONFIGURATION
  logic config_clk;

  clock_gate u_cg_config (
    .clk     (region_clk),
    .enable  (rst || config_beat),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  // Reset value: threshold 0, shifts 0, 1,024 neurons
  always_ff @(posedge config_clk) begin
    if (rst)
      pending <= {31'd0, 5'd0, 5'd0, 5'd0, 7'd31};
    else
      pending <= {in_data[30:0], in_data[36:32], in_data[44:40], in_data[52:48], in_data[62:56]};
  end

  logic run_clk;

  clock_gate u_cg_run (
    .clk     (region_clk),
    .enable  (run_start),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_config <= pending;
  end

  // TOKEN FIFO
  logic [CONFIG-1:0] fifo_entry [2];
  logic              fifo_write;
  logic              fifo_read;
  logic [CONFIG-1:0] push_config;

  assign push_config = (mode == MODE_ZERO) ? run_config : pending;

  for (genvar e = 0; e < 2; e++) begin : g_fifo
    logic              entry_clk;
    logic [CONFIG-1:0] entry;

    clock_gate u_cg_entry (
      .clk     (region_clk),
      .enable  (push && (fifo_write == 1'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_config;
    end

    assign fifo_entry[e] = entry;
  end

  always_ff @(posedge region_clk) begin
    if (rst) begin
      fifo_write <= 1'b0;
      fifo_read  <= 1'b0;
      fifo_count <= '0;
    end else begin
      if (push)
        fifo_write <= !fifo_write;
      if (token_pop)
        fifo_read <= !fifo_read;
      fifo_count <= fifo_count + 2'(push) - 2'(token_pop);
    end
  end

  assign token_valid = fifo_count != 2'd0;
  assign {token_threshold, token_gate_shift, token_up_shift, token_hid_shift, token_groups}
    = fifo_entry[fifo_read];

  // WRITE PROGRESS AND FLAGS
  logic write_zero;

  always_ff @(posedge region_clk) begin
    if (rst) begin
      write_seq   <= 2'd3;
      write_count <= 8'd128;
      act_flags   <= '0;
    end else begin
      if (push) begin
        write_seq   <= write_seq + 2'd1;
        write_count <= '0;
      end else if (write_grant) begin
        write_count <= write_count + 8'd1;
      end
      if (complete)
        act_flags[write_seq] <= complete_flag;
    end
  end

  // Write data is read by the macro at the edge after the grant, before the input
  // register can take the next beat, so only the zero select needs a register.
  always_ff @(posedge region_clk) begin
    if (write_grant)
      write_zero <= mode != MODE_STREAM;
  end

  assign write_data = write_zero ? 64'd0 : in_data;

  assign busy = act_tready || in_valid || (mode == MODE_PAD) || (mode == MODE_ZERO)
                || (fifo_count != 2'd0);

endmodule
