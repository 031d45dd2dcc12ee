// Two-stage linear interpolation of gains with weights in units of 2^-FRACTION_BITS.
module ltm_lane_lerp
  import ltm_pkg::*;
#(
  parameter int FRACTION_BITS = 8
) (
  input  logic                     clk,
  input  logic [GAIN_BITS-1:0]     low,
  input  logic [GAIN_BITS-1:0]     high,
  input  logic [FRACTION_BITS:0]   weight_low,     // one - fraction
  input  logic [FRACTION_BITS:0]   weight_high,    // fraction
  output logic [GAIN_BITS-1:0]     result
);

  localparam int WEIGHT_BITS = FRACTION_BITS + 1;
  localparam int WIDTH = GAIN_BITS + FRACTION_BITS;
  localparam int ROWS = 2 * WEIGHT_BITS;

  // PARTIAL PRODUCTS
  // Both weights are non-negative, so the rounded sum floors exactly as the signed form does. The rounding
  // half sits in the top row of the high weight, whose low bits are free.
  logic [ROWS-1:0][WIDTH-1:0] partial;
  logic [WIDTH-1:0]           partial_sum;
  logic [WIDTH-1:0]           partial_carry;

  always_comb begin
    for (int bit_index = 0; bit_index < WEIGHT_BITS; bit_index++) begin
      partial[bit_index] = weight_low[bit_index] ? WIDTH'(low) << bit_index : '0;
      partial[WEIGHT_BITS + bit_index] = weight_high[bit_index] ? WIDTH'(high) << bit_index : '0;
    end
    partial[ROWS - 1][FRACTION_BITS - 1] = 1'b1;
  end

  ltm_lane_compress #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_compress (
    .rows  (partial),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  // STAGES
  logic [WIDTH-1:0] stage_sum;
  logic [WIDTH-1:0] stage_carry;

  always_ff @(posedge clk) begin
    stage_sum <= partial_sum;
    stage_carry <= partial_carry;
  end

  always_ff @(posedge clk) begin
    result <= GAIN_BITS'((stage_sum + stage_carry) >> FRACTION_BITS);
  end

endmodule
