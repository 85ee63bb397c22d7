// Two-stage requantizer: arithmetic right shift, round half to even, saturate to INT8.
module requant (
  input  logic              clk,
  input  logic              enable,    // advances both stages
  input  logic signed [31:0] value,
  input  logic        [4:0]  shift,
  output logic signed [7:0]  result
);

  // STAGE 1: SHIFT AND ROUNDING BITS
  logic signed [31:0] shifted;
  logic               half_bit;
  logic               below_half;
  logic [31:0]        low_mask;

  assign low_mask = (shift > 5'd1) ? ((32'd1 << (shift - 5'd1)) - 32'd1) : 32'd0;

  logic signed [31:0] shifted_reg;
  logic               round_reg;
  logic               sticky_reg;

  always_comb begin
    shifted    = value >>> shift;
    half_bit   = (shift != 5'd0) ? value[shift - 5'd1] : 1'b0;
    below_half = |(value & low_mask);
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      shifted_reg <= shifted;
      round_reg   <= half_bit;
      sticky_reg  <= below_half;
    end
  end

  // STAGE 2: ROUND AND SATURATE
  logic               round_up;
  logic signed [31:0] rounded;
  logic signed [7:0]  saturated;

  // Ties go to the even neighbour
  assign round_up = round_reg && (sticky_reg || shifted_reg[0]);
  assign rounded  = shifted_reg + {31'd0, round_up};

  always_comb begin
    if (rounded > 32'sd127)
      saturated = 8'sd127;
    else if (rounded < -32'sd128)
      saturated = -8'sd128;
    else
      saturated = rounded[7:0];
  end

  always_ff @(posedge clk) begin
    if (enable)
      result <= saturated;
  end

endmodule
