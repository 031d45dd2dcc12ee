// Lane copy of the global curve and its piecewise-linear lookup.
module ltm_lane_curve
  import ltm_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_pipe,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // CURVE LOAD
  input  logic                 curve_write,
  input  logic [5:0]           curve_address,
  input  logic [GAIN_BITS-1:0] curve_data,

  // LOOKUP
  input  logic [11:0]          b1_luma,
  output logic [GAIN_BITS-1:0] b8_global_gain
);

  // TABLE
  logic [GAIN_BITS-1:0] point [CURVE_POINTS];

  for (genvar index = 0; index < CURVE_POINTS; index++) begin : g_point
    logic clk_point;
    logic enable_point;
    assign enable_point = (curve_write & (curve_address == index)) | ~rst_n;

    ltm_clock_gate u_gate_point (
      .clk       (clk),
      .enable    (enable_point),
      .scan_en   (scan_en),
      .gated_clk (clk_point)
    );

    logic [GAIN_BITS-1:0] gain;

    always_ff @(posedge clk_point) begin
      gain <= curve_data;
    end

    assign point[index] = gain;
  end

  // LOOKUP
  // The lookup runs late in the pipeline so that the result meets the local gain at the blend.
  logic [11:0]          b5_luma;
  logic [5:0]           segment;
  logic [5:0]           segment_next;
  logic [GAIN_BITS-1:0] b6_low;
  logic [GAIN_BITS-1:0] b6_high;
  logic [6:0]           b6_frac;
  logic [6:0]           b6_frac_comp;

  ltm_lane_delay #(
    .WIDTH (12),
    .DEPTH (4)
  ) u_luma (
    .clk     (clk_pipe),
    .rst_n   (rst_n),
    .data_in  (b1_luma),
    .data_out (b5_luma)
  );

  assign segment = b5_luma[11:6];
  assign segment_next = (segment == 6'd63) ? segment : segment + 6'd1;

  always_ff @(posedge clk_pipe) begin
    b6_low <= point[segment];
    b6_high <= point[segment_next];
    b6_frac <= {1'b0, b5_luma[5:0]};
    b6_frac_comp <= 7'd64 - {1'b0, b5_luma[5:0]};
  end

  ltm_lane_lerp #(
    .FRACTION_BITS (6)
  ) u_lerp_segment (
    .clk         (clk_pipe),
    .low         (b6_low),
    .high        (b6_high),
    .weight_low  (b6_frac_comp),
    .weight_high (b6_frac),
    .result      (b8_global_gain)
  );

endmodule
