// One gate lane: INT8 weight times broadcast activation into an INT32 accumulator.
module gate_lane (
  input  logic               clk,
  input  logic               scan_en,

  // WEIGHT INPUT
  input  logic               weight_enable,      // port ready, opens the weight register clock
  input  logic [7:0]         weight_in,

  // PRODUCT AND ACCUMULATOR
  input  logic               product_enable,
  input  logic               product_zero,       // padding beat, weight taken as zero
  input  logic signed [7:0]  activation,
  input  logic               accumulate_enable,
  input  logic               accumulate_first,   // first product of a group loads the accumulator

  // SNAPSHOT AND COMPARE
  input  logic               snapshot_enable,
  input  logic signed [31:0] threshold,
  output logic               above,
  output logic signed [31:0] snapshot
);

  logic weight_clk;
  logic product_clk;
  logic accumulator_clk;
  logic snapshot_clk;

  logic signed [7:0]  weight;
  logic signed [7:0]  operand;
  logic signed [15:0] product;
  logic signed [31:0] accumulator;

  // CLOCK GATES
  clock_gate u_cg_weight (
    .clk     (clk),
    .enable  (weight_enable),
    .scan_en (scan_en),
    .gclk    (weight_clk)
  );

  clock_gate u_cg_product (
    .clk     (clk),
    .enable  (product_enable),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  clock_gate u_cg_accumulator (
    .clk     (clk),
    .enable  (accumulate_enable),
    .scan_en (scan_en),
    .gclk    (accumulator_clk)
  );

  clock_gate u_cg_snapshot (
    .clk     (clk),
    .enable  (snapshot_enable),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  // WEIGHT REGISTER
  // Loads in every ready cycle. A beat held here has always left by then, and a cycle
  // without valid loads a value that is never used.
  always_ff @(posedge weight_clk) begin
    weight <= weight_in;
  end

  // PRODUCT
  assign operand = product_zero ? 8'sd0 : weight;

  always_ff @(posedge product_clk) begin
    product <= operand * activation;
  end

  // ACCUMULATOR
  always_ff @(posedge accumulator_clk) begin
    if (accumulate_first)
      accumulator <= 32'(product);
    else
      accumulator <= accumulator + 32'(product);
  end

  // SNAPSHOT AND COMPARE
  always_ff @(posedge snapshot_clk) begin
    snapshot <= accumulator;
  end

  assign above = accumulator > threshold;

endmodule
