// Unit test of one gate lane against a plain 32-bit reference, at the corners of INT8.
`timescale 1ns / 1ps

module gate_lane_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // STIMULUS
  logic              weight_enable;
  logic [7:0]        weight_in;
  logic              product_enable;
  logic              product_zero;
  logic signed [7:0] activation;
  logic              accumulate_enable;
  logic              accumulate_first;
  logic              snapshot_enable;
  logic signed [31:0] threshold;
  logic              above;
  logic signed [31:0] snapshot;

  gate_lane dut (
    .clk               (clk),
    .scan_en           (1'b0),
    .weight_enable     (weight_enable),
    .weight_in         (weight_in),
    .product_enable    (product_enable),
    .product_zero      (product_zero),
    .activation        (activation),
    .accumulate_enable (accumulate_enable),
    .accumulate_first  (accumulate_first),
    .snapshot_enable   (snapshot_enable),
    .threshold         (threshold),
    .above             (above),
    .snapshot          (snapshot)
  );

  // REFERENCE
  logic signed [7:0]  reference_weight;
  logic signed [15:0] wide_weight;
  logic signed [15:0] wide_activation;
  logic signed [15:0] reference_product;
  logic signed [31:0] reference_accumulator;
  logic signed [31:0] reference_snapshot;
  logic               reference_valid = 1'b0;

  assign wide_weight     = reference_weight;
  assign wide_activation = activation;

  always_ff @(posedge clk) begin
    if (weight_enable)
      reference_weight <= weight_in;
    if (product_enable)
      reference_product <= product_zero ? 16'sd0 : wide_weight * wide_activation;
    if (accumulate_enable)
      reference_accumulator <= accumulate_first ? 32'(reference_product)
                                                : reference_accumulator + 32'(reference_product);
    if (snapshot_enable)
      reference_snapshot <= reference_accumulator;
  end

  // CHECKS
  int errors = 0;
  int checked = 0;
  int high_carries = 0;
  int high_borrows = 0;
  logic signed [31:0] last_accumulator;

  always @(negedge clk) begin
    if (reference_valid) begin
      checked++;
      if (snapshot !== reference_snapshot) begin
        errors++;
        if (errors <= 10)
          $display("ERROR at %0t: snapshot %0d, expected %0d", $time, snapshot, reference_snapshot);
      end
      if (above !== (reference_accumulator > threshold)) begin
        errors++;
        if (errors <= 10)
          $display("ERROR at %0t: above %b, accumulator %0d against threshold %0d", $time, above,
                   reference_accumulator, threshold);
      end
      if (reference_accumulator[31:16] == last_accumulator[31:16] + 16'd1)
        high_carries++;
      if (reference_accumulator[31:16] == last_accumulator[31:16] - 16'd1)
        high_borrows++;
    end
    last_accumulator = reference_accumulator;
  end

  // BEATS
  // One beat sets the weight, the activation and the flags of the cycle. With every
  // enable high the lane streams, and the checks compare the snapshot, one cycle behind
  // the accumulator.
  task automatic beat(input logic [7:0] weight, input logic signed [7:0] value, input logic zero,
                      input logic first, input logic enables = 1'b1);
    @(posedge clk);
    #0.1;
    weight_in         = weight;
    activation        = value;
    product_zero      = zero;
    accumulate_first  = first;
    weight_enable     = enables;
    product_enable    = enables;
    accumulate_enable = enables;
    snapshot_enable   = 1'b1;
    threshold         = reference_accumulator + 32'($urandom_range(0, 4)) - 32'sd2;
  endtask

  task automatic group(input logic [7:0] weight, input logic signed [7:0] value, input int beats,
                       input logic zero = 1'b0);
    for (int i = 0; i < beats; i++)
      beat(weight, value, zero, i == 0);
  endtask

  initial begin
    weight_enable = 1'b1;
    product_enable = 1'b1;
    accumulate_enable = 1'b1;
    snapshot_enable = 1'b1;
    accumulate_first = 1'b1;
    product_zero = 1'b0;
    weight_in = '0;
    activation = '0;
    threshold = '0;
    repeat (4) beat(8'h00, 8'sd0, 1'b0, 1'b1);
    reference_valid = 1'b1;

    // The largest product, -128 x -128 = 16,384, carries into the high half every
    // fourth beat, and -128 x 127 borrows from it on the way back below zero.
    group(8'h80, -8'sd128, 1024);
    group(8'h80, 8'sd127, 1024);
    for (int i = 0; i < 600; i++)
      beat(8'h80, -8'sd128, 1'b0, 1'b0);
    for (int i = 0; i < 1200; i++)
      beat(8'h80, 8'sd127, 1'b0, 1'b0);

    // Padding beats multiply nothing, whatever the weight and activation hold.
    group(8'h80, -8'sd128, 16);
    for (int i = 0; i < 64; i++)
      beat(8'h80, -8'sd128, 1'b1, 1'b0);
    for (int i = 0; i < 64; i++)
      beat(8'h7f, 8'sd127, 1'b1, 1'b0);

    // Random beats, with padding, group starts and held enables among them
    for (int i = 0; i < 20000; i++)
      beat($urandom, $urandom, $urandom_range(0, 9) == 0, $urandom_range(0, 99) == 0,
           $urandom_range(0, 9) != 0);
    repeat (3) beat(8'h00, 8'sd0, 1'b0, 1'b0);

    $display("lane test: %0d cycles checked, %0d high-half carries, %0d high-half borrows", checked,
             high_carries, high_borrows);
    if (high_carries < 100 || high_borrows < 100) begin
      $display("ERROR: the stimulus crossed the high half too seldom");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
