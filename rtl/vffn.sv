// Gated sparse feed-forward unit: dense gate projection, sparse up and down projections.
module vffn #(
  parameter int SPARSE_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // GATE WEIGHTS
  input  logic [255:0] wgt_tdata,
  input  logic         wgt_tvalid,
  input  logic         wgt_tlast,
  output logic         wgt_tready,

  // ROW REQUESTS
  output logic [11:0]  req_index,
  output logic         req_valid,
  input  logic         req_ready,

  // ROWS
  input  logic [127:0] row_tdata,
  input  logic         row_tvalid,
  input  logic         row_tlast,
  output logic         row_tready,

  // ACTIVATIONS AND CONFIGURATION
  input  logic [63:0]  act_tdata,
  input  logic         act_tuser,
  input  logic         act_tvalid,
  input  logic         act_tlast,
  output logic         act_tready,

  // RESULTS
  output logic [63:0]  res_tdata,
  output logic         res_tuser,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET
  logic port_clear;
  logic rst;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .port_clear (port_clear),
    .rst        (rst)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // MEMORIES
  logic        act_gate_ce;
  logic        act_gate_we;
  logic [6:0]  act_gate_addr;
  logic [63:0] act_gate_wdata;
  logic [63:0] act_gate_rdata;

  sram_1rw_128x64 u_act_gate (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (act_gate_ce),
    .we      (act_gate_we),
    .addr    (act_gate_addr),
    .wdata   (act_gate_wdata),
    .rdata   (act_gate_rdata)
  );

  logic        act_up_ce;
  logic        act_up_we;
  logic [6:0]  act_up_addr;
  logic [63:0] act_up_wdata;
  logic [63:0] act_up_rdata;

  sram_1rw_128x64 u_act_up (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (act_up_ce),
    .we      (act_up_we),
    .addr    (act_up_addr),
    .wdata   (act_up_wdata),
    .rdata   (act_up_rdata)
  );

  logic [1:0]       up_buf_ce;
  logic [1:0]       up_buf_we;
  logic [1:0][7:0]  up_buf_addr;
  logic [1:0][63:0] up_buf_wdata;
  logic [1:0][63:0] up_buf_rdata;
  logic [1:0]       dn_buf_ce;
  logic [1:0]       dn_buf_we;
  logic [1:0][7:0]  dn_buf_addr;
  logic [1:0][63:0] dn_buf_wdata;
  logic [1:0][63:0] dn_buf_rdata;

  sram_1rw_256x64 u_up_buf0 (
    .clk (clk), .scan_en (scan_en),
    .ce (up_buf_ce[0]), .we (up_buf_we[0]), .addr (up_buf_addr[0]),
    .wdata (up_buf_wdata[0]), .rdata (up_buf_rdata[0])
  );

  sram_1rw_256x64 u_up_buf1 (
    .clk (clk), .scan_en (scan_en),
    .ce (up_buf_ce[1]), .we (up_buf_we[1]), .addr (up_buf_addr[1]),
    .wdata (up_buf_wdata[1]), .rdata (up_buf_rdata[1])
  );

  sram_1rw_256x64 u_dn_buf0 (
    .clk (clk), .scan_en (scan_en),
    .ce (dn_buf_ce[0]), .we (dn_buf_we[0]), .addr (dn_buf_addr[0]),
    .wdata (dn_buf_wdata[0]), .rdata (dn_buf_rdata[0])
  );

  sram_1rw_256x64 u_dn_buf1 (
    .clk (clk), .scan_en (scan_en),
    .ce (dn_buf_ce[1]), .we (dn_buf_we[1]), .addr (dn_buf_addr[1]),
    .wdata (dn_buf_wdata[1]), .rdata (dn_buf_rdata[1])
  );

  logic [3:0]       acc_ren;
  logic [3:0][6:0]  acc_raddr;
  logic [3:0][63:0] acc_rdata;
  logic [3:0]       acc_wen;
  logic [3:0][6:0]  acc_waddr;
  logic [3:0][63:0] acc_wdata;

  rf_2p_128x64 u_out_acc0 (
    .clk (clk), .scan_en (scan_en),
    .ren (acc_ren[0]), .raddr (acc_raddr[0]), .rdata (acc_rdata[0]),
    .wen (acc_wen[0]), .waddr (acc_waddr[0]), .wdata (acc_wdata[0])
  );

  rf_2p_128x64 u_out_acc1 (
    .clk (clk), .scan_en (scan_en),
    .ren (acc_ren[1]), .raddr (acc_raddr[1]), .rdata (acc_rdata[1]),
    .wen (acc_wen[1]), .waddr (acc_waddr[1]), .wdata (acc_wdata[1])
  );

  rf_2p_128x64 u_out_acc2 (
    .clk (clk), .scan_en (scan_en),
    .ren (acc_ren[2]), .raddr (acc_raddr[2]), .rdata (acc_rdata[2]),
    .wen (acc_wen[2]), .waddr (acc_waddr[2]), .wdata (acc_wdata[2])
  );

  rf_2p_128x64 u_out_acc3 (
    .clk (clk), .scan_en (scan_en),
    .ren (acc_ren[3]), .raddr (acc_raddr[3]), .rdata (acc_rdata[3]),
    .wen (acc_wen[3]), .waddr (acc_waddr[3]), .wdata (acc_wdata[3])
  );

  // UNITS

  // Gate side
  logic        token_valid;
  logic [30:0] token_threshold;
  logic [4:0]  token_gate_shift;
  logic [4:0]  token_up_shift;
  logic [4:0]  token_hid_shift;
  logic [6:0]  token_groups;
  logic        token_pop;
  logic        write_request;
  logic [6:0]  write_address;
  logic        write_grant;
  logic [1:0]  write_seq;
  logic [7:0]  write_count;
  logic [3:0]  act_flags;
  logic        ingress_clock_on;

  logic [7:0]  element;
  logic        element_valid;
  logic        element_take;
  logic [30:0] read_threshold;
  logic [4:0]  read_gate_shift;
  logic [4:0]  read_up_shift;
  logic [4:0]  read_hid_shift;
  logic [6:0]  read_groups;
  logic [1:0]  read_seq;

  logic [31:0]       above;
  logic [31:0][31:0] snapshot;
  logic              snapshot_load;
  logic [6:0]        group_number;
  logic [4:0]        group_gate_shift;
  logic [4:0]        group_up_shift;
  logic [4:0]        group_hid_shift;
  logic              group_token_last;
  logic              group_flag;
  logic              mask_busy;
  logic              engine_busy;

  logic        queue_valid;
  logic        queue_end;
  logic        queue_flag;
  logic [11:0] queue_index;
  logic [7:0]  queue_gate;
  logic [4:0]  queue_up_shift;
  logic [4:0]  queue_hid_shift;
  logic        queue_take;
  logic        select_busy;

  // Between the gate and sparse sides
  logic        desc_valid;
  logic        desc_ready;
  logic        desc_end;
  logic [7:0]  desc_gate;
  logic [4:0]  desc_up_shift;
  logic [4:0]  desc_hid_shift;
  logic        desc_flag;
  logic        slot_free;
  logic        upcopy_free;
  logic        upcopy_write;
  logic [6:0]  upcopy_addr;
  logic [63:0] upcopy_data;
  logic        upcopy_done;

  act_ingress u_act_ingress (
    .clk              (clk),
    .rst              (rst),
    .port_clear       (port_clear),
    .scan_en          (scan_en),
    .act_tdata        (act_tdata),
    .act_tuser        (act_tuser),
    .act_tvalid       (act_tvalid),
    .act_tlast        (act_tlast),
    .act_tready       (act_tready),
    .token_valid      (token_valid),
    .token_threshold  (token_threshold),
    .token_gate_shift (token_gate_shift),
    .token_up_shift   (token_up_shift),
    .token_hid_shift  (token_hid_shift),
    .token_groups     (token_groups),
    .token_pop        (token_pop),
    .write_request    (write_request),
    .write_address    (write_address),
    .write_data       (act_gate_wdata),
    .write_grant      (write_grant),
    .write_seq        (write_seq),
    .write_count      (write_count),
    .act_flags        (act_flags),
    .clock_on         (ingress_clock_on)
  );

  token_ctrl u_token_ctrl (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .token_valid      (token_valid),
    .token_threshold  (token_threshold),
    .token_gate_shift (token_gate_shift),
    .token_up_shift   (token_up_shift),
    .token_hid_shift  (token_hid_shift),
    .token_groups     (token_groups),
    .token_pop        (token_pop),
    .write_request    (write_request),
    .write_address    (write_address),
    .write_seq        (write_seq),
    .write_count      (write_count),
    .write_grant      (write_grant),
    .ingress_clock_on (ingress_clock_on),
    .act_gate_ce      (act_gate_ce),
    .act_gate_we      (act_gate_we),
    .act_gate_addr    (act_gate_addr),
    .act_gate_rdata   (act_gate_rdata),
    .element          (element),
    .element_valid    (element_valid),
    .element_take     (element_take),
    .read_threshold   (read_threshold),
    .read_gate_shift  (read_gate_shift),
    .read_up_shift    (read_up_shift),
    .read_hid_shift   (read_hid_shift),
    .read_groups      (read_groups),
    .read_seq         (read_seq),
    .upcopy_free      (upcopy_free),
    .upcopy_write     (upcopy_write),
    .upcopy_addr      (upcopy_addr),
    .upcopy_data      (upcopy_data),
    .upcopy_done      (upcopy_done)
  );

  gate_engine u_gate_engine (
    .clk              (clk),
    .rst              (rst),
    .port_clear       (port_clear),
    .scan_en          (scan_en),
    .wgt_tdata        (wgt_tdata),
    .wgt_tvalid       (wgt_tvalid),
    .wgt_tlast        (wgt_tlast),
    .wgt_tready       (wgt_tready),
    .element          (element),
    .element_valid    (element_valid),
    .element_take     (element_take),
    .token_threshold  (read_threshold),
    .token_gate_shift (read_gate_shift),
    .token_up_shift   (read_up_shift),
    .token_hid_shift  (read_hid_shift),
    .token_groups     (read_groups),
    .token_seq        (read_seq),
    .act_flags        (act_flags),
    .above            (above),
    .snapshot         (snapshot),
    .snapshot_load    (snapshot_load),
    .group_number     (group_number),
    .group_gate_shift (group_gate_shift),
    .group_up_shift   (group_up_shift),
    .group_hid_shift  (group_hid_shift),
    .group_token_last (group_token_last),
    .group_flag       (group_flag),
    .mask_busy        (mask_busy),
    .busy             (engine_busy)
  );

  survivor_select u_survivor_select (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .above            (above),
    .snapshot         (snapshot),
    .snapshot_load    (snapshot_load),
    .group_number     (group_number),
    .group_gate_shift (group_gate_shift),
    .group_up_shift   (group_up_shift),
    .group_hid_shift  (group_hid_shift),
    .group_token_last (group_token_last),
    .group_flag       (group_flag),
    .mask_busy        (mask_busy),
    .engine_busy      (engine_busy),
    .out_valid        (queue_valid),
    .out_end          (queue_end),
    .out_flag         (queue_flag),
    .out_index        (queue_index),
    .out_gate         (queue_gate),
    .out_up_shift     (queue_up_shift),
    .out_hid_shift    (queue_hid_shift),
    .out_take         (queue_take),
    .busy             (select_busy)
  );

  row_request u_row_request (
    .clk               (clk),
    .rst               (rst),
    .port_clear        (port_clear),
    .scan_en           (scan_en),
    .head_offered      (queue_valid),
    .head_end_in       (queue_end),
    .head_flag_in      (queue_flag),
    .head_index_in     (queue_index),
    .head_gate_in      (queue_gate),
    .head_up_shift_in  (queue_up_shift),
    .head_hid_shift_in (queue_hid_shift),
    .head_take         (queue_take),
    .select_busy       (select_busy),
    .req_index         (req_index),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_end          (desc_end),
    .desc_gate         (desc_gate),
    .desc_up_shift     (desc_up_shift),
    .desc_hid_shift    (desc_hid_shift),
    .desc_flag         (desc_flag),
    .slot_free         (slot_free)
  );

  // Sparse side
  logic             head_valid;
  logic             head_end;
  logic [7:0]       head_gate;
  logic [4:0]       head_up_shift;
  logic [4:0]       head_hid_shift;
  logic             head_flag;
  logic [1:0]       head_slot;
  logic             head_pop;
  logic [3:0]       slot_done;
  logic [3:0][7:0]  slot_len;
  logic [3:0]       slot_flag;
  logic [1:0]       fill_slot;
  logic [7:0]       fill_count;
  logic             up_rd_valid;
  logic [1:0]       up_rd_slot;
  logic [6:0]       up_rd_word;
  logic             dn_rd_valid;
  logic [1:0]       dn_rd_slot;
  logic [6:0]       dn_rd_word;
  logic             hid_valid;
  logic             hid_end;
  logic [7:0]       hid_value;
  logic [1:0]       hid_slot;
  logic             hid_flag;
  logic             hid_ready;
  logic             tok_valid;
  logic             tok_flag;
  logic             tok_empty;
  logic             tok_ready;
  logic             drain_ren;
  logic [6:0]       drain_raddr;
  logic             drain_busy;

  row_buffer u_row_buffer (
    .clk            (clk),
    .rst            (rst),
    .port_clear     (port_clear),
    .scan_en        (scan_en),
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
    .dn_buf_ce      (dn_buf_ce),
    .dn_buf_we      (dn_buf_we),
    .dn_buf_addr    (dn_buf_addr),
    .dn_buf_wdata   (dn_buf_wdata)
  );

  up_engine u_up_engine (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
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
    .up_buf_rdata   (up_buf_rdata),
    .upcopy_free    (upcopy_free),
    .upcopy_write   (upcopy_write),
    .upcopy_addr    (upcopy_addr),
    .upcopy_data    (upcopy_data),
    .upcopy_done    (upcopy_done),
    .act_up_ce      (act_up_ce),
    .act_up_we      (act_up_we),
    .act_up_addr    (act_up_addr),
    .act_up_wdata   (act_up_wdata),
    .act_up_rdata   (act_up_rdata),
    .hid_valid      (hid_valid),
    .hid_end        (hid_end),
    .hid_value      (hid_value),
    .hid_slot       (hid_slot),
    .hid_flag       (hid_flag),
    .hid_ready      (hid_ready)
  );

  down_engine u_down_engine (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .hid_valid      (hid_valid),
    .hid_end        (hid_end),
    .hid_value      (hid_value),
    .hid_slot       (hid_slot),
    .hid_flag       (hid_flag),
    .hid_ready      (hid_ready),
    .slot_len       (slot_len),
    .dn_rd_valid    (dn_rd_valid),
    .dn_rd_slot     (dn_rd_slot),
    .dn_rd_word     (dn_rd_word),
    .dn_buf_rdata   (dn_buf_rdata),
    .slot_free      (slot_free),
    .acc_ren        (acc_ren),
    .acc_raddr      (acc_raddr),
    .acc_rdata      (acc_rdata),
    .acc_wen        (acc_wen),
    .acc_waddr      (acc_waddr),
    .acc_wdata      (acc_wdata),
    .tok_valid      (tok_valid),
    .tok_flag       (tok_flag),
    .tok_empty      (tok_empty),
    .tok_ready      (tok_ready),
    .drain_ren      (drain_ren),
    .drain_raddr    (drain_raddr),
    .drain_busy     (drain_busy)
  );

  result_egress u_result_egress (
    .clk            (clk),
    .rst            (rst),
    .port_clear     (port_clear),
    .scan_en        (scan_en),
    .tok_valid      (tok_valid),
    .tok_flag       (tok_flag),
    .tok_empty      (tok_empty),
    .tok_ready      (tok_ready),
    .drain_ren      (drain_ren),
    .drain_raddr    (drain_raddr),
    .drain_busy     (drain_busy),
    .acc_rdata      (acc_rdata),
    .res_tdata      (res_tdata),
    .res_tuser      (res_tuser),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready)
  );

endmodule
