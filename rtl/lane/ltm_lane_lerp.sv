// Two-stage linear interpolation of gains with weights in 1/256.
module ltm_lane_lerp
  import ltm_pkg::*;
(
  input  logic                 clk,
  input  logic [GAIN_BITS-1:0] low,
  input  logic [GAIN_BITS-1:0] high,
  input  logic [8:0]           weight_low,     // 256 - fraction
  input  logic [8:0]           weight_high,    // fraction
  output logic [GAIN_BITS-1:0] result
);

  // Both weights are non-negative, so the rounded sum floors exactly as the signed form does.
  logic [24:0] product_low;
  logic [24:0] product_high;

  always_ff @(posedge clk) begin
    product_low <= low * weight_low;
    product_high <= high * weight_high;
  end

  always_ff @(posedge clk) begin
    result <= GAIN_BITS'((product_low + product_high + 25'd128) >> 8);
  end

endmodule
