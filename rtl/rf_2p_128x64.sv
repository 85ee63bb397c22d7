// Two-port 128x64 register file, both clock pins on one clock, with a registered read port.
module rf_2p_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,  // two cycles after ren
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic        read_clk;
  logic        write_clk;
  logic        read_pending;
  logic        capture_clk;
  logic [63:0] macro_rdata;

  // MACRO CLOCKS
  clock_gate u_cg_rclk (
    .clk     (clk),
    .enable  (ren),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  clock_gate u_cg_wclk (
    .clk     (clk),
    .enable  (wen),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata),
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_pending <= ren;
  end

  clock_gate u_cg_read (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_rdata;
  end

endmodule
