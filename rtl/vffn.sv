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

endmodule
