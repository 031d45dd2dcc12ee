// Local curve table of the grid partition and the lookup of a mean.
module ltm_grid_curve
  import ltm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  load,
  input  logic [5:0]            load_address,
  input  logic [GAIN_BITS-1:0]  load_data,
  input  logic                  in_valid,
  input  logic [11:0]           mean,
  output logic                  out_valid,
  output logic [GAIN_BITS-1:0]  target
);

  // LOAD PORT
  logic                  write_valid;
  logic [5:0]            write_address;
  logic [GAIN_BITS-1:0]  write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= load_address;
    write_data <= load_data;
  end

  // TABLE
  // Each point has its own clock gate and no reset, because the top loads the whole curve
  // after every reset.
  logic [CURVE_POINTS-1:0][GAIN_BITS-1:0] points;

  for (genvar e = 0; e < CURVE_POINTS; e++) begin : g_point
    logic                  gated_clk;
    logic [GAIN_BITS-1:0]  value;
    logic write_point;
    assign write_point = write_valid && write_address == 6'(e);

    ltm_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_point),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_data;
    end

    assign points[e] = value;
  end

  // LOOKUP
  // Points i and i + 1 always fall in opposite halves, so two 32-way selections serve both.
  // Point 64 repeats point 63.
  logic [5:0]            index;
  logic [4:0]            pair;
  logic [4:0]            even_pair;
  logic [GAIN_BITS-1:0]  even_point;
  logic [GAIN_BITS-1:0]  odd_point;
  logic [GAIN_BITS-1:0]  upper_even;
  logic [2:0]            stage_valid;
  logic [GAIN_BITS-1:0]  low_point;
  logic [GAIN_BITS-1:0]  high_point;
  logic [5:0]            fraction;
  logic [6:0]            low_weight;

  assign index = mean[11:6];
  assign pair = index[5:1];
  assign even_pair = pair + 5'(index[0]);
  assign even_point = points[{even_pair, 1'b0}];
  assign odd_point = points[{pair, 1'b1}];
  assign upper_even = (index == 6'd63) ? odd_point : even_point;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    low_point <= index[0] ? odd_point : even_point;
    high_point <= index[0] ? upper_even : odd_point;
    fraction <= mean[5:0];
    low_weight <= 7'd64 - 7'(mean[5:0]);
  end

  // INTERPOLATION
  logic [21:0] low_product;
  logic [21:0] high_product;

  always_ff @(posedge clk) begin
    low_product <= 22'(low_point) * 22'(low_weight);
    high_product <= 22'(high_point) * 22'(fraction);
  end

  always_ff @(posedge clk) begin
    target <= GAIN_BITS'((low_product + high_product + 22'd32) >> 6);
  end

  assign out_valid = stage_valid[2];

endmodule
