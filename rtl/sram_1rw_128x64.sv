// Single-port 128x64 SRAM with a gated macro clock and a registered read port.
module sram_1rw_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata   // two cycles after a read access
);

  logic        macro_clk;
  logic        read_pending;
  logic        read_clk;
  logic [63:0] macro_rdata;

  // MACRO CLOCK
  clock_gate u_cg_macro (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_pending <= ce && !we;
  end

  clock_gate u_cg_read (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
