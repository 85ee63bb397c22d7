// Row slots: frames the row stream, writes the up and down buffers and serves the engines' reads.
module row_buffer (
  input  logic              clk,
  input  logic              rst,
  input  logic              port_clear,
  input  logic              scan_en,

  // ROWS
  input  logic [127:0]      row_tdata,
  input  logic              row_tvalid,
  input  logic              row_tlast,
  output logic              row_tready,

  // SURVIVOR DESCRIPTORS
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic              desc_end,
  input  logic [7:0]        desc_gate,
  input  logic [4:0]        desc_up_shift,
  input  logic [4:0]        desc_hid_shift,
  input  logic              desc_flag,

  // DESCRIPTOR HEAD
  output logic              head_valid,
  output logic              head_end,
  output logic [7:0]        head_gate,
  output logic [4:0]        head_up_shift,
  output logic [4:0]        head_hid_shift,
  output logic              head_flag,
  output logic [1:0]        head_slot,
  input  logic              head_pop,

  // SLOT STATUS
  output logic [3:0]        slot_done,
  output logic [3:0][7:0]   slot_len,
  output logic [3:0]        slot_flag,
  output logic [1:0]        fill_slot,
  output logic [7:0]        fill_count,

  // ENGINE READS
  input  logic              up_rd_valid,
  input  logic [1:0]        up_rd_slot,
  input  logic [6:0]        up_rd_word,
  input  logic              dn_rd_valid,
  input  logic [1:0]        dn_rd_slot,
  input  logic [6:0]        dn_rd_word,

  // BUFFER MACROS
  output logic [1:0]        up_buf_ce,
  output logic [1:0]        up_buf_we,
  output logic [1:0][7:0]   up_buf_addr,
  output logic [1:0][63:0]  up_buf_wdata,
  output logic [1:0]        dn_buf_ce,
  output logic [1:0]        dn_buf_we,
  output logic [1:0][7:0]   dn_buf_addr,
  output logic [1:0][63:0]  dn_buf_wdata
);

  localparam int DESC_DEPTH = 8;

  // CLOCKS
  logic port_enable;
  logic port_clk;
  logic beat_enable;
  logic beat_clk;
  logic ready_enable;
  logic ready_clk;
  logic control_enable;
  logic control_clk;
  logic region_enable;
  logic region_clk;
  logic desc_clk;
  logic up_skid_clk;
  logic dn_skid_clk;

  // DESCRIPTOR QUEUE
  logic [DESC_DEPTH-1:0]      queue_end;
  logic [DESC_DEPTH-1:0][7:0] queue_gate;
  logic [DESC_DEPTH-1:0][4:0] queue_up_shift;
  logic [DESC_DEPTH-1:0][4:0] queue_hid_shift;
  logic [DESC_DEPTH-1:0]      queue_flag;
  logic [DESC_DEPTH-1:0][1:0] queue_slot;
  logic [2:0]                 queue_read;
  logic [2:0]                 queue_write;
  logic [3:0]                 queue_count;
  logic [3:0]                 queue_count_next;
  logic                       push;
  logic [1:0]                 alloc_slot;     // slot of the next survivor

  // INPUT REGISTER
  logic         in_valid;
  logic         in_last;
  logic [127:0] in_data;

  // FRAMING
  logic       discard;
  logic [6:0] beat;              // beat index, or discarded beats in a row
  logic [1:0] write_slot;        // slot of the oldest outstanding request
  logic [2:0] pending_rows;      // requests whose row is not complete
  logic       in_write;
  logic       complete;
  logic [7:0] complete_len;
  logic       complete_flag;
  logic       bubble;

  // WRITE ARBITRATION
  logic       in_parity;
  logic [7:0] in_addr;
  logic       up_skid_valid;
  logic       up_skid_parity;
  logic [7:0] up_skid_addr;
  logic [63:0] up_skid_data;
  logic       dn_skid_valid;
  logic       dn_skid_parity;
  logic [7:0] dn_skid_addr;
  logic [63:0] dn_skid_data;
  logic       up_skid_go;
  logic       up_in_go;
  logic       dn_skid_go;
  logic       dn_in_go;
  logic       up_skid_load;
  logic       dn_skid_load;

  // STATUS DELAY
  logic       delay_1_write;
  logic       delay_1_complete;
  logic [1:0] delay_1_slot;
  logic [6:0] delay_1_index;
  logic [7:0] delay_1_len;
  logic       delay_1_flag;
  logic       delay_2_write;
  logic       delay_2_complete;
  logic [1:0] delay_2_slot;
  logic [6:0] delay_2_index;
  logic [7:0] delay_2_len;
  logic       delay_2_flag;

  // CLOCK GATES
  // The input register's gates take the port handshake as their enable, which
  // is the one piece of logic a port input may pass on its way to a register.
  assign port_enable  = rst || row_tvalid || in_valid;
  assign beat_enable  = row_tvalid && row_tready;
  assign ready_enable = rst || port_clear || in_valid || !row_tready;

  clock_gate u_cg_port (
    .clk     (clk),
    .enable  (port_enable),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  clock_gate u_cg_beat (
    .clk     (clk),
    .enable  (beat_enable),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  clock_gate u_cg_ready (
    .clk     (clk),
    .enable  (ready_enable),
    .scan_en (scan_en),
    .gclk    (ready_clk)
  );

  assign control_enable = rst
                        || desc_valid
                        || head_pop
                        || in_valid
                        || up_skid_valid
                        || dn_skid_valid
                        || delay_1_write
                        || delay_1_complete
                        || delay_2_write
                        || delay_2_complete;

  clock_gate u_cg_control (
    .clk     (clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  clock_gate u_cg_desc (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (desc_clk)
  );

  // Skid registers can only load in a cycle that holds an input beat
  always_ff @(posedge clk) begin
    region_enable <= rst || (row_tvalid && row_tready);
  end

  clock_gate u_cg_region (
    .clk     (clk),
    .enable  (region_enable),
    .scan_en (scan_en),
    .gclk    (region_clk)
  );

  clock_gate u_cg_up_skid (
    .clk     (region_clk),
    .enable  (up_skid_load),
    .scan_en (scan_en),
    .gclk    (up_skid_clk)
  );

  clock_gate u_cg_dn_skid (
    .clk     (region_clk),
    .enable  (dn_skid_load),
    .scan_en (scan_en),
    .gclk    (dn_skid_clk)
  );

  // DESCRIPTOR QUEUE
  assign push           = desc_valid && desc_ready;
  assign head_valid     = queue_count != 4'd0;
  assign head_end       = queue_end[queue_read];
  assign head_gate      = queue_gate[queue_read];
  assign head_up_shift  = queue_up_shift[queue_read];
  assign head_hid_shift = queue_hid_shift[queue_read];
  assign head_flag      = queue_flag[queue_read];
  assign head_slot      = queue_slot[queue_read];

  always_ff @(posedge desc_clk) begin
    queue_end[queue_write]       <= desc_end;
    queue_gate[queue_write]      <= desc_gate;
    queue_up_shift[queue_write]  <= desc_up_shift;
    queue_hid_shift[queue_write] <= desc_hid_shift;
    queue_flag[queue_write]      <= desc_flag;
    queue_slot[queue_write]      <= alloc_slot;
  end

  always_comb begin
    queue_count_next = queue_count;
    if (push && !head_pop)
      queue_count_next = queue_count + 4'd1;
    else if (head_pop && !push)
      queue_count_next = queue_count - 4'd1;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      desc_ready  <= 1'b1;
      alloc_slot  <= '0;
    end else begin
      if (push)
        queue_write <= queue_write + 3'd1;
      if (head_pop)
        queue_read <= queue_read + 3'd1;
      queue_count <= queue_count_next;
      desc_ready  <= queue_count_next < 4'(DESC_DEPTH);
      if (push && !desc_end)
        alloc_slot <= alloc_slot + 2'd1;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge port_clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= row_tvalid && row_tready;
  end

  always_ff @(posedge beat_clk) begin
    in_data <= row_tdata;
    in_last <= row_tlast;
  end

  // FRAMING
  // Beats with no request outstanding are dropped without any effect. A
  // packet that runs past beat 127 is closed and flagged, and the rest is
  // discarded up to its last flag, where every 128 discarded beats stand for
  // one zero packet.
  always_comb begin
    in_write      = 1'b0;
    complete      = 1'b0;
    complete_len  = 8'd128;
    complete_flag = 1'b0;
    if (in_valid && pending_rows != 3'd0) begin
      if (!discard) begin
        in_write = 1'b1;
        if (in_last) begin
          complete      = 1'b1;
          complete_len  = {1'b0, beat} + 8'd1;
          complete_flag = beat != 7'd127;
        end else if (beat == 7'd127) begin
          complete      = 1'b1;
          complete_flag = 1'b1;
        end
      end else if (beat == 7'd127) begin
        complete      = 1'b1;
        complete_len  = 8'd0;
        complete_flag = 1'b1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      discard      <= 1'b0;
      beat         <= '0;
      write_slot   <= '0;
      pending_rows <= '0;
    end else begin
      if (in_valid && (discard || pending_rows != 3'd0)) begin
        if (in_last) begin
          discard <= 1'b0;
          beat    <= '0;
        end else if (beat == 7'd127) begin
          discard <= 1'b1;
          beat    <= '0;
        end else begin
          beat <= beat + 7'd1;
        end
      end

      if (complete)
        write_slot <= write_slot + 2'd1;

      if (push && !desc_end && !complete)
        pending_rows <= pending_rows + 3'd1;
      else if (complete && !(push && !desc_end))
        pending_rows <= pending_rows - 3'd1;
    end
  end

  // A packet closed on an even beat is followed by another even beat, so one
  // cycle is left free to keep writes and reads in opposite phases.
  assign bubble = in_write && in_last && !beat[0];

  always_ff @(posedge ready_clk) begin
    if (rst || port_clear)
      row_tready <= 1'b0;
    else
      row_tready <= !bubble;
  end

  // WRITE ARBITRATION
  // Each pair takes one engine read a cycle. A beat whose buffer is being
  // read waits one cycle in the pair's skid register. Consecutive reads and
  // consecutive beats alternate between the buffers, so the skid always
  // empties before a second beat needs it.
  assign in_parity = beat[0];
  assign in_addr   = {write_slot, beat[6:1]};

  always_comb begin
    up_skid_go   = up_skid_valid && !(up_rd_valid && up_rd_word[0] == up_skid_parity);
    up_in_go     = in_write && !(up_rd_valid && up_rd_word[0] == in_parity)
                && !(up_skid_go && up_skid_parity == in_parity);
    up_skid_load = in_write && !up_in_go;
    dn_skid_go   = dn_skid_valid && !(dn_rd_valid && dn_rd_word[0] == dn_skid_parity);
    dn_in_go     = in_write && !(dn_rd_valid && dn_rd_word[0] == in_parity)
                && !(dn_skid_go && dn_skid_parity == in_parity);
    dn_skid_load = in_write && !dn_in_go;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      up_buf_ce[b]    = 1'b0;
      up_buf_we[b]    = 1'b0;
      up_buf_addr[b]  = in_addr;
      up_buf_wdata[b] = in_data[63:0];
      if (up_rd_valid && up_rd_word[0] == b[0]) begin
        up_buf_ce[b]   = 1'b1;
        up_buf_addr[b] = {up_rd_slot, up_rd_word[6:1]};
      end else if (up_skid_go && up_skid_parity == b[0]) begin
        up_buf_ce[b]    = 1'b1;
        up_buf_we[b]    = 1'b1;
        up_buf_addr[b]  = up_skid_addr;
        up_buf_wdata[b] = up_skid_data;
      end else if (up_in_go && in_parity == b[0]) begin
        up_buf_ce[b] = 1'b1;
        up_buf_we[b] = 1'b1;
      end

      dn_buf_ce[b]    = 1'b0;
      dn_buf_we[b]    = 1'b0;
      dn_buf_addr[b]  = in_addr;
      dn_buf_wdata[b] = in_data[127:64];
      if (dn_rd_valid && dn_rd_word[0] == b[0]) begin
        dn_buf_ce[b]   = 1'b1;
        dn_buf_addr[b] = {dn_rd_slot, dn_rd_word[6:1]};
      end else if (dn_skid_go && dn_skid_parity == b[0]) begin
        dn_buf_ce[b]    = 1'b1;
        dn_buf_we[b]    = 1'b1;
        dn_buf_addr[b]  = dn_skid_addr;
        dn_buf_wdata[b] = dn_skid_data;
      end else if (dn_in_go && in_parity == b[0]) begin
        dn_buf_ce[b] = 1'b1;
        dn_buf_we[b] = 1'b1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      up_skid_valid <= 1'b0;
      dn_skid_valid <= 1'b0;
    end else begin
      if (up_skid_load)
        up_skid_valid <= 1'b1;
      else if (up_skid_go)
        up_skid_valid <= 1'b0;
      if (dn_skid_load)
        dn_skid_valid <= 1'b1;
      else if (dn_skid_go)
        dn_skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge up_skid_clk) begin
    up_skid_parity <= in_parity;
    up_skid_addr   <= in_addr;
    up_skid_data   <= in_data[63:0];
  end

  always_ff @(posedge dn_skid_clk) begin
    dn_skid_parity <= in_parity;
    dn_skid_addr   <= in_addr;
    dn_skid_data   <= in_data[127:64];
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(up_skid_load && up_skid_valid && !up_skid_go));
      assert (!(dn_skid_load && dn_skid_valid && !dn_skid_go));
    end
  end

  // SLOT STATUS
  // Status follows the beats by two cycles, the longest a beat can wait in a
  // skid register, so a word that the engines see as written is in its buffer.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      delay_1_write    <= 1'b0;
      delay_1_complete <= 1'b0;
      delay_2_write    <= 1'b0;
      delay_2_complete <= 1'b0;
    end else begin
      delay_1_write    <= in_write;
      delay_1_complete <= complete;
      delay_2_write    <= delay_1_write;
      delay_2_complete <= delay_1_complete;
    end
  end

  always_ff @(posedge control_clk) begin
    if (in_write || complete) begin
      delay_1_slot  <= write_slot;
      delay_1_index <= beat;
      delay_1_len   <= complete_len;
      delay_1_flag  <= complete_flag;
    end
    if (delay_1_write || delay_1_complete) begin
      delay_2_slot  <= delay_1_slot;
      delay_2_index <= delay_1_index;
      delay_2_len   <= delay_1_len;
      delay_2_flag  <= delay_1_flag;
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      slot_done  <= '0;
      fill_slot  <= '0;
      fill_count <= '0;
    end else begin
      if (delay_2_complete) begin
        fill_slot  <= delay_2_slot + 2'd1;
        fill_count <= 8'd0;
      end else if (delay_2_write) begin
        fill_slot  <= delay_2_slot;
        fill_count <= {1'b0, delay_2_index} + 8'd1;
      end

      for (int s = 0; s < 4; s++) begin
        if (delay_2_complete && delay_2_slot == 2'(s))
          slot_done[s] <= 1'b1;
        else if (push && !desc_end && alloc_slot == 2'(s))
          slot_done[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (delay_2_complete) begin
      slot_len[delay_2_slot]  <= delay_2_len;
      slot_flag[delay_2_slot] <= delay_2_flag;
    end
  end

endmodule
