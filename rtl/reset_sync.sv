// Reset synchronizer giving a port clear and, one cycle later, the internal reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_clear,  // clears every handshake output register
  output logic rst          // synchronous internal reset, active high
);

  logic sync_first;
  logic sync_last;
  logic rst_reg;

  // Assertion is synchronized as well as release, so a handshake output never
  // changes between clock edges and a running neighbour sees a clean cycle.
  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_last  <= sync_first;
  end

  assign port_clear = test_mode ? !rst_n : !sync_last;

  always_ff @(posedge clk) begin
    rst_reg <= port_clear;
  end

  // Tester drives the reset directly in scan test
  assign rst = test_mode ? !rst_n : rst_reg;

endmodule
