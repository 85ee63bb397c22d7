// Gate engine: weight stream framing, activation broadcast leaves and the 32 gate lanes.
module gate_engine (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_clear,
  input  logic                  scan_en,

  // WEIGHT STREAM
  input  logic [255:0]          wgt_tdata,
  input  logic                  wgt_tvalid,
  input  logic                  wgt_tlast,
  output logic                  wgt_tready,

  // ACTIVATION BROADCAST
  input  logic [7:0]            element,
  input  logic                  element_valid,
  output logic                  element_take,

  // CONFIGURATION OF THE TOKEN BEING READ
  input  logic [30:0]           token_threshold,
  input  logic [4:0]            token_gate_shift,
  input  logic [4:0]            token_up_shift,
  input  logic [4:0]            token_hid_shift,
  input  logic [6:0]            token_groups,
  input  logic [1:0]            token_seq,
  input  logic [3:0]            act_flags,          // activation framing flag by token sequence

  // GROUP RESULT
  output logic [31:0]           above,
  output logic [31:0][31:0]     snapshot,
  output logic                  snapshot_load,
  output logic [6:0]            group_number,
  output logic [4:0]            group_gate_shift,
  output logic [4:0]            group_up_shift,
  output logic [4:0]            group_hid_shift,
  output logic                  group_token_last,
  output logic                  group_flag,
  input  logic                  mask_busy,

  output logic                  busy
);

  // Bit 0 of the mode marks the two padding modes
  localparam logic [1:0] MODE_STREAM  = 2'd0;
  localparam logic [1:0] MODE_PAD     = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;
  localparam logic [1:0] MODE_ZERO    = 2'd3;

  localparam int LANES  = 32;
  localparam int LEAVES = 8;

  // REGION CLOCK
  logic region_enable;
  logic region_clk;

  always_ff @(posedge clk) begin
    region_enable <= rst || busy || element_valid;
  end

  clock_gate u_cg_region (
    .clk     (clk),
    .enable  (region_enable),
    .scan_en (scan_en),
    .gclk    (region_clk)
  );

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

  // CONTROL STATE
  logic [1:0]  mode;
  logic        zero_then_discard;
  logic [9:0]  beat_index;          // next beat of the group to enter the lanes
  logic [10:0] discard_run;
  logic        weight_valid;        // a stream beat waits in the lane weight registers
  logic        weight_last;
  logic        leaf_valid;
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic        accumulate_last;
  (* keep *) logic weight_enable;   // copy of wgt_tready for the lane weight gates

  logic        token_active;
  logic [6:0]  group_count;
  logic        token_flag;
  logic [30:0] config_threshold;
  logic [4:0]  config_gate_shift;
  logic [4:0]  config_up_shift;
  logic [4:0]  config_hid_shift;
  logic [6:0]  config_groups;
  logic [1:0]  config_seq;
  logic [30:0] group_threshold;

  // BEAT EVENTS
  logic handshake;
  logic last_hold;
  logic consume_stream;
  logic consume_pad;
  logic consume;
  logic drop;
  logic beat_flag;
  logic leaf_load;

  assign handshake      = wgt_tvalid && wgt_tready;
  assign last_hold      = (beat_index == 10'd1023) && mask_busy;
  assign consume_stream = (mode == MODE_STREAM) && weight_valid && leaf_valid && !last_hold;
  assign consume_pad    = mode[0] && leaf_valid && !last_hold;
  assign consume        = consume_stream || consume_pad;
  assign drop           = (mode == MODE_DISCARD) && weight_valid;

  // A stream beat is flagged when its last flag disagrees with its position
  assign beat_flag = consume_pad || (weight_last != (beat_index == 10'd1023));

  assign leaf_load    = !leaf_valid || consume;
  assign element_take = region_enable && leaf_load && element_valid;

  // FRAMING NEXT STATE
  logic [1:0]  mode_next;
  logic        zero_then_discard_next;
  logic [9:0]  beat_index_next;
  logic [10:0] discard_run_next;
  logic        leaf_valid_next;
  logic        ready_next;

  always_comb begin
    mode_next              = mode;
    zero_then_discard_next = zero_then_discard;
    beat_index_next        = beat_index;
    discard_run_next       = discard_run;

    if (consume) begin
      beat_index_next = beat_index + 10'd1;
      if (consume_stream) begin
        if (weight_last && (beat_index != 10'd1023)) begin
          mode_next = MODE_PAD;
        end else if (!weight_last && (beat_index == 10'd1023)) begin
          mode_next        = MODE_DISCARD;
          discard_run_next = '0;
        end
      end else if (beat_index == 10'd1023) begin
        mode_next        = (mode == MODE_ZERO) && zero_then_discard ? MODE_DISCARD : MODE_STREAM;
        discard_run_next = '0;
      end
    end

    if (drop) begin
      discard_run_next = discard_run + 11'd1;
      if (discard_run == 11'd1023) begin
        mode_next              = MODE_ZERO;
        zero_then_discard_next = !weight_last;
        discard_run_next       = '0;
      end else if (weight_last) begin
        mode_next        = MODE_STREAM;
        discard_run_next = '0;
      end
    end
  end

  assign leaf_valid_next = leaf_load ? element_valid : leaf_valid;

  // Ready is registered, so a beat may arrive on the edge that starts padding or a
  // zero group. That beat waits in the lane weight registers until the stream resumes.
  // While ready is high a waiting beat always leaves at the next edge, so the lane
  // weight registers load in every ready cycle without looking at valid.
  // The last beat of a group waits while the previous mask is still being queued, so
  // that its snapshot is not overwritten.
  always_comb begin
    case (mode_next)
      MODE_DISCARD:
        ready_next = 1'b1;
      MODE_STREAM:
        ready_next = leaf_valid_next && !(mask_busy && (beat_index_next >= 10'd1022));
      default:
        ready_next = 1'b0;
    endcase
  end

  // PORT AND FRAMING REGISTERS
  always_ff @(posedge ready_clk) begin
    if (rst || port_clear) begin
      wgt_tready    <= 1'b0;
      weight_enable <= 1'b0;
    end else begin
      wgt_tready    <= ready_next;
      weight_enable <= ready_next;
    end
  end

  always_ff @(posedge region_clk) begin
    if (rst) begin
      weight_valid <= 1'b0;
    end else if (handshake) begin
      weight_valid <= 1'b1;
    end else if (consume_stream || drop) begin
      weight_valid <= 1'b0;
    end
  end

  always_ff @(posedge region_clk) begin
    if (wgt_tready)
      weight_last <= wgt_tlast;
  end

  always_ff @(posedge region_clk) begin
    if (rst) begin
      mode              <= MODE_STREAM;
      zero_then_discard <= 1'b0;
      beat_index        <= '0;
      discard_run       <= '0;
      leaf_valid        <= 1'b0;
      product_valid     <= 1'b0;
      product_first     <= 1'b0;
      product_last      <= 1'b0;
      accumulate_last   <= 1'b0;
    end else begin
      mode              <= mode_next;
      zero_then_discard <= zero_then_discard_next;
      beat_index        <= beat_index_next;
      discard_run       <= discard_run_next;
      leaf_valid        <= leaf_valid_next;
      product_valid     <= consume;
      product_first     <= consume && (beat_index == 10'd0);
      product_last      <= consume && (beat_index == 10'd1023);
      accumulate_last   <= product_valid && product_last;
    end
  end

  assign snapshot_load = accumulate_last;

  // TOKEN AND GROUP TRACKING
  // The read side runs a few words ahead, so at the first beat of a token its
  // configuration is the one of that token.
  always_ff @(posedge region_clk) begin
    if (rst) begin
      token_active <= 1'b0;
      group_count  <= '0;
      token_flag   <= 1'b0;
    end else if (consume) begin
      if (!token_active) begin
        token_active <= 1'b1;
        group_count  <= '0;
        token_flag   <= beat_flag;
      end else begin
        token_flag <= token_flag || beat_flag;
        if (beat_index == 10'd1023) begin
          if (group_count == config_groups)
            token_active <= 1'b0;
          else
            group_count <= group_count + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge region_clk) begin
    if (consume && !token_active) begin
      config_threshold  <= token_threshold;
      config_gate_shift <= token_gate_shift;
      config_up_shift   <= token_up_shift;
      config_hid_shift  <= token_hid_shift;
      config_groups     <= token_groups;
      config_seq        <= token_seq;
    end
  end

  // Group result fields hold until the next group end, which waits for the mask
  always_ff @(posedge region_clk) begin
    if (consume && token_active && (beat_index == 10'd1023)) begin
      group_number     <= group_count;
      group_threshold  <= config_threshold;
      group_gate_shift <= config_gate_shift;
      group_up_shift   <= config_up_shift;
      group_hid_shift  <= config_hid_shift;
      group_token_last <= group_count == config_groups;
      group_flag       <= token_flag || beat_flag || act_flags[config_seq];
    end
  end

  // BROADCAST LEAVES
  (* keep *) logic [LEAVES-1:0][7:0] leaf;

  for (genvar l = 0; l < LEAVES; l++) begin : g_leaf
    logic leaf_clk;

    clock_gate u_cg_leaf (
      .clk     (region_clk),
      .enable  (element_take),
      .scan_en (scan_en),
      .gclk    (leaf_clk)
    );

    always_ff @(posedge leaf_clk) begin
      leaf[l] <= element;
    end
  end

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    gate_lane u_lane (
      .clk               (region_clk),
      .scan_en           (scan_en),
      .weight_enable     (weight_enable),
      .weight_in         (wgt_tdata[8*i +: 8]),
      .product_enable    (consume),
      .product_zero      (mode[0]),
      .activation        (leaf[i/4]),
      .accumulate_enable (product_valid),
      .accumulate_first  (product_first),
      .snapshot_enable   (accumulate_last),
      .threshold         ({1'b0, group_threshold}),
      .above             (above[i]),
      .snapshot          (snapshot[i])
    );
  end

  assign busy = wgt_tready || weight_valid || leaf_valid || product_valid || accumulate_last
                || (mode != MODE_STREAM);

endmodule
