// Luma, line buffers and the 3x3 guide prefilter of a stripe lane.
module ltm_lane_prefilter
  import ltm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,

  // STEP
  input  logic                  step,
  input  logic [PIXEL_BITS-1:0] step_rgb,
  input  logic [1:0]            step_x_low,
  input  logic                  step_mem_read,
  input  logic                  step_mem_write,
  input  logic [9:0]            step_word,
  input  logic                  step_generated,
  input  logic                  step_line0,
  input  logic                  step_flush,
  input  logic                  step_out_valid,
  input  logic                  step_out_line0,
  input  logic                  step_first,
  input  logic                  step_last,
  input  logic                  step_past8,
  input  logic                  step_owned,

  // PIXEL LEAVING THE PREFILTER
  output logic                  push,
  output logic                  push_first,
  output logic                  push_past8,
  output logic                  push_line0,
  output logic                  push_flush,
  output logic                  b0_valid,
  output logic [11:0]           b0_guide,
  output logic [11:0]           b0_luma,
  output logic [PIXEL_BITS-1:0] b0_rgb,
  output logic                  b0_sof,
  output logic                  b0_eol,
  output logic                  b0_owned
);

  localparam int HALF_BITS = 60;              // RGB, luma, luma of the line above

  logic clk_step;

  ltm_clock_gate u_gate_step (
    .clk       (clk),
    .enable    (step | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_step)
  );

  // STEP REGISTER
  logic [PIXEL_BITS-1:0] f0_rgb;
  logic [1:0]            f0_x_low;
  logic                  f0_mem_read;
  logic                  f0_mem_write;
  logic [9:0]            f0_word;
  logic                  f0_generated;
  logic                  f0_line0;
  logic                  f0_flush;
  logic                  f0_out_valid;
  logic                  f0_out_line0;
  logic                  f0_first;
  logic                  f0_last;
  logic                  f0_past8;
  logic                  f0_owned;

  always_ff @(posedge clk_step) begin
    if (!rst_n) begin
      f0_mem_read <= 1'b0;
      f0_mem_write <= 1'b0;
      f0_out_valid <= 1'b0;
    end else begin
      f0_mem_read <= step_mem_read;
      f0_mem_write <= step_mem_write;
      f0_out_valid <= step_out_valid;
    end
  end

  always_ff @(posedge clk_step) begin
    f0_rgb <= step_rgb;
    f0_x_low <= step_x_low;
    f0_word <= step_word;
    f0_generated <= step_generated;
    f0_line0 <= step_line0;
    f0_flush <= step_flush;
    f0_out_line0 <= step_out_line0;
    f0_first <= step_first;
    f0_last <= step_last;
    f0_past8 <= step_past8;
    f0_owned <= step_owned;
  end

  // LINE BUFFERS
  // Words are placed in blocks of 256, so only one macro is active per access.
  logic                fresh;
  logic [3:0]          line_enable;
  logic [127:0]        line_write_data;
  logic [3:0][127:0]   line_read_data;
  logic [HALF_BITS-1:0] write_half [4];     // indexed by word parity and pixel parity

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= step;
    end
  end

  assign line_write_data = {8'd0, write_half[{f0_word[0], 1'b1}], write_half[{f0_word[0], 1'b0}]};

  for (genvar macro = 0; macro < 4; macro++) begin : g_line
    assign line_enable[macro] = fresh & (f0_mem_read | f0_mem_write) & (f0_word[9:8] == macro);

    ltm_sram_256x128 u_line (
      .clk        (clk),
      .enable     (line_enable[macro]),
      .write      (f0_mem_write),
      .address    (f0_word[7:0]),
      .write_data (line_write_data),
      .read_data  (line_read_data[macro])
    );
  end

  // COLUMN CAPTURE
  // Read data is held one word per parity, because a stalled pixel may still need the older word.
  logic         read_pending;
  logic [1:0]   read_macro;
  logic         read_parity;
  logic [127:0] column_word [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= fresh & f0_mem_read;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= f0_word[9:8];
    read_parity <= f0_word[0];
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_column
    logic clk_column;
    logic enable_column;
    assign enable_column = (read_pending & (read_parity == parity)) | ~rst_n;

    ltm_clock_gate u_gate_column (
      .clk       (clk),
      .enable    (enable_column),
      .scan_en   (scan_en),
      .gated_clk (clk_column)
    );

    logic [127:0] word;

    always_ff @(posedge clk_column) begin
      word <= line_read_data[read_macro];
    end

    assign column_word[parity] = word;
  end

  // LUMA
  logic [23:0]           f1_red;
  logic [23:0]           f1_green;
  logic [23:0]           f1_blue;
  logic [PIXEL_BITS-1:0] f1_rgb;
  logic [1:0]            f1_x_low;
  logic                  f1_generated;
  logic                  f1_line0;
  logic                  f1_flush;
  logic                  f1_out_valid;
  logic                  f1_out_line0;
  logic                  f1_first;
  logic                  f1_last;
  logic                  f1_past8;
  logic                  f1_owned;
  logic [11:0]           f2_luma;
  logic [PIXEL_BITS-1:0] f2_rgb;
  logic [1:0]            f2_x_low;
  logic [3:0]            f2_pick;       // one-hot x_low, selects the half word above
  logic                  f2_generated;
  logic                  f2_line0;
  logic                  f2_flush;
  logic                  f2_out_valid;
  logic                  f2_out_line0;
  logic                  f2_first;
  logic                  f2_last;
  logic                  f2_past8;
  logic                  f2_owned;

  always_ff @(posedge clk_step) begin
    if (!rst_n) begin
      f1_out_valid <= 1'b0;
      f2_out_valid <= 1'b0;
    end else begin
      f1_out_valid <= f0_out_valid;
      f2_out_valid <= f1_out_valid;
    end
  end

  always_ff @(posedge clk_step) begin
    f1_red <= f0_rgb[35:24] * 24'd1076;
    f1_green <= f0_rgb[23:12] * 24'd2777;
    f1_blue <= f0_rgb[11:0] * 24'd243;
    f1_rgb <= f0_rgb;
    f1_x_low <= f0_x_low;
    f1_generated <= f0_generated;
    f1_line0 <= f0_line0;
    f1_flush <= f0_flush;
    f1_out_line0 <= f0_out_line0;
    f1_first <= f0_first;
    f1_last <= f0_last;
    f1_past8 <= f0_past8;
    f1_owned <= f0_owned;

    f2_luma <= 12'((f1_red + f1_green + f1_blue + 24'd2048) >> 12);
    f2_rgb <= f1_rgb;
    f2_x_low <= f1_x_low;
    f2_pick <= 4'b0001 << f1_x_low;
    f2_generated <= f1_generated;
    f2_line0 <= f1_line0;
    f2_flush <= f1_flush;
    f2_out_line0 <= f1_out_line0;
    f2_first <= f1_first;
    f2_last <= f1_last;
    f2_past8 <= f1_past8;
    f2_owned <= f1_owned;
  end

  // VERTICAL FILTER
  // Generated lines repeat the line above, and line 0 stands in for the lines above the frame.
  logic [HALF_BITS-1:0]  column_half;
  logic [PIXEL_BITS-1:0] above_rgb;
  logic [11:0]           above_luma;
  logic [11:0]           above2_luma;
  logic [PIXEL_BITS-1:0] own_rgb;
  logic [11:0]           own_luma;
  logic [11:0]           upper_luma;
  logic [11:0]           upper2_luma;
  logic [13:0]           f3_vertical;
  logic [HALF_BITS-1:0]  f3_half;
  logic [PIXEL_BITS-1:0] f3_out_rgb;
  logic [11:0]           f3_out_luma;
  logic [1:0]            f3_x_low;
  logic                  f3_flush;
  logic                  f3_out_valid;
  logic                  f3_out_line0;
  logic                  f3_first;
  logic                  f3_last;
  logic                  f3_past8;
  logic                  f3_owned;

  // A one-hot select keeps the fanout of each select flop at one half word, which is on the path into the
  // vertical sum.
  assign column_half = ({HALF_BITS{f2_pick[0]}} & column_word[0][59:0])
                     | ({HALF_BITS{f2_pick[1]}} & column_word[0][119:60])
                     | ({HALF_BITS{f2_pick[2]}} & column_word[1][59:0])
                     | ({HALF_BITS{f2_pick[3]}} & column_word[1][119:60]);
  assign above_rgb = column_half[35:0];
  assign above_luma = column_half[47:36];
  assign above2_luma = column_half[59:48];
  assign own_rgb = f2_generated ? above_rgb : f2_rgb;
  assign own_luma = f2_generated ? above_luma : f2_luma;
  assign upper_luma = f2_line0 ? own_luma : above_luma;
  assign upper2_luma = f2_line0 ? own_luma : above2_luma;

  always_ff @(posedge clk_step) begin
    if (!rst_n) begin
      f3_out_valid <= 1'b0;
    end else begin
      f3_out_valid <= f2_out_valid;
    end
  end

  always_ff @(posedge clk_step) begin
    f3_vertical <= {2'd0, upper2_luma} + {1'b0, upper_luma, 1'b0} + {2'd0, own_luma};
    f3_half <= {upper_luma, own_luma, own_rgb};
    f3_out_rgb <= above_rgb;
    f3_out_luma <= upper_luma;
    f3_x_low <= f2_x_low;
    f3_flush <= f2_flush;
    f3_out_line0 <= f2_out_line0;
    f3_first <= f2_first;
    f3_last <= f2_last;
    f3_past8 <= f2_past8;
    f3_owned <= f2_owned;
  end

  // WRITE BUFFER
  for (genvar index = 0; index < 4; index++) begin : g_write_half
    logic clk_half;
    logic enable_half;
    assign enable_half = (step & (f3_x_low == index)) | ~rst_n;

    ltm_clock_gate u_gate_half (
      .clk       (clk),
      .enable    (enable_half),
      .scan_en   (scan_en),
      .gated_clk (clk_half)
    );

    logic [HALF_BITS-1:0] half;

    always_ff @(posedge clk_half) begin
      half <= f3_half;
    end

    assign write_half[index] = half;
  end

  // HORIZONTAL FILTER
  logic [13:0]           f4_vertical;
  logic [PIXEL_BITS-1:0] f4_out_rgb;
  logic [11:0]           f4_out_luma;
  logic                  f4_flush;
  logic                  f4_out_valid;
  logic                  f4_out_line0;
  logic                  f4_first;
  logic                  f4_last;
  logic                  f4_past8;
  logic                  f4_owned;
  logic [13:0]           f5_vertical;
  logic [13:0]           left;
  logic [13:0]           right;

  always_ff @(posedge clk_step) begin
    if (!rst_n) begin
      f4_out_valid <= 1'b0;
    end else begin
      f4_out_valid <= f3_out_valid;
    end
  end

  always_ff @(posedge clk_step) begin
    f4_vertical <= f3_vertical;
    f4_out_rgb <= f3_out_rgb;
    f4_out_luma <= f3_out_luma;
    f4_flush <= f3_flush;
    f4_out_line0 <= f3_out_line0;
    f4_first <= f3_first;
    f4_last <= f3_last;
    f4_past8 <= f3_past8;
    f4_owned <= f3_owned;
    f5_vertical <= f4_vertical;
  end

  assign left = f4_first ? f4_vertical : f5_vertical;
  assign right = f4_last ? f4_vertical : f3_vertical;

  // OUTPUT PIXEL
  assign push = step & f4_out_valid;
  assign push_first = f4_first;
  assign push_past8 = f4_past8;
  assign push_line0 = f4_out_line0;
  assign push_flush = f4_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b0_valid <= 1'b0;
    end else if (advance) begin
      b0_valid <= push;
    end
  end

  always_ff @(posedge clk_step) begin
    b0_guide <= 12'(({2'd0, left} + {1'b0, f4_vertical, 1'b0} + {2'd0, right} + 16'd8) >> 4);
    b0_luma <= f4_out_luma;
    b0_rgb <= f4_out_rgb;
    b0_sof <= f4_first & f4_out_line0;
    b0_eol <= f4_last;
    b0_owned <= f4_owned;
  end

endmodule
