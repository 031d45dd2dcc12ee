// Trilinear slice of the local gain from the vertex columns of the current cell.
module ltm_lane_slice
  import ltm_pkg::*;
(
  input  logic                       clk_pipe,
  input  logic                       rst_n,

  // STAGE B1
  input  logic [8:0]                 b1_frac_z,
  input  logic [8:0]                 b1_frac_z_comp,
  input  logic [8:0]                 b1_frac_x,
  input  logic [8:0]                 b1_frac_x_comp,
  input  logic [8:0]                 b1_frac_y,
  input  logic [8:0]                 b1_frac_y_comp,

  // STAGE B2
  input  logic [3:0][GAIN_BITS-1:0]  b2_gain_low,
  input  logic [3:0][GAIN_BITS-1:0]  b2_gain_high,

  // STAGE B8
  output logic [GAIN_BITS-1:0]       b8_local_gain
);

  // FRACTIONS
  logic [8:0]            b2_frac_z;
  logic [8:0]            b2_frac_z_comp;
  logic [17:0]           b4_frac_x;
  logic [17:0]           b6_frac_y;

  always_ff @(posedge clk_pipe) begin
    b2_frac_z <= b1_frac_z;
    b2_frac_z_comp <= b1_frac_z_comp;
  end

  ltm_lane_delay #(
    .WIDTH (18),
    .DEPTH (3)
  ) u_frac_x (
    .clk     (clk_pipe),
    .rst_n   (rst_n),
    .data_in  ({b1_frac_x_comp, b1_frac_x}),
    .data_out (b4_frac_x)
  );

  ltm_lane_delay #(
    .WIDTH (18),
    .DEPTH (5)
  ) u_frac_y (
    .clk     (clk_pipe),
    .rst_n   (rst_n),
    .data_in  ({b1_frac_y_comp, b1_frac_y}),
    .data_out (b6_frac_y)
  );

  // BINS
  logic [3:0][GAIN_BITS-1:0] b4_corner;

  for (genvar vertex = 0; vertex < 4; vertex++) begin : g_bin
    ltm_lane_lerp u_lerp (
      .clk         (clk_pipe),
      .low         (b2_gain_low[vertex]),
      .high        (b2_gain_high[vertex]),
      .weight_low  (b2_frac_z_comp),
      .weight_high (b2_frac_z),
      .result      (b4_corner[vertex])
    );
  end

  // COLUMNS
  logic [GAIN_BITS-1:0] b6_upper;
  logic [GAIN_BITS-1:0] b6_lower;

  ltm_lane_lerp u_lerp_upper (
    .clk         (clk_pipe),
    .low         (b4_corner[0]),
    .high        (b4_corner[1]),
    .weight_low  (b4_frac_x[17:9]),
    .weight_high (b4_frac_x[8:0]),
    .result      (b6_upper)
  );

  ltm_lane_lerp u_lerp_lower (
    .clk         (clk_pipe),
    .low         (b4_corner[2]),
    .high        (b4_corner[3]),
    .weight_low  (b4_frac_x[17:9]),
    .weight_high (b4_frac_x[8:0]),
    .result      (b6_lower)
  );

  // ROWS
  ltm_lane_lerp u_lerp_row (
    .clk         (clk_pipe),
    .low         (b6_upper),
    .high        (b6_lower),
    .weight_low  (b6_frac_y[17:9]),
    .weight_high (b6_frac_y[8:0]),
    .result      (b8_local_gain)
  );

endmodule
