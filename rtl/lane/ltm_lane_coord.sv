// Grid position of each output pixel: cell counters, slice fractions and splat vertex.
module ltm_lane_coord
  import ltm_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_pipe,
  input  logic                  rst_n,
  input  logic [1:0]            lane_index,

  // GEOMETRY
  input  logic [8:0]            cell_w,
  input  logic [8:0]            cell_w_last,
  input  logic [9:0]            cell_h,
  input  logic [9:0]            cell_h_last,
  input  logic [23:0]           recip_w,
  input  logic [23:0]           recip_h,

  // PIXEL LEAVING THE PREFILTER
  input  logic                  push,
  input  logic                  push_first,
  input  logic                  push_past8,
  input  logic                  push_line0,
  input  logic                  push_flush,
  input  logic                  b0_valid,
  input  logic [11:0]           b0_guide,
  input  logic [11:0]           b0_luma,
  input  logic [PIXEL_BITS-1:0] b0_rgb,
  input  logic                  b0_sof,
  input  logic                  b0_eol,
  input  logic                  b0_owned,

  // STAGE B1
  output logic                  b1_valid,
  output logic                  b1_sof,
  output logic                  b1_eol,
  output logic                  b1_owned,
  output logic [PIXEL_BITS-1:0] b1_rgb,
  output logic [11:0]           b1_luma,
  output logic [11:0]           b1_guide,
  output logic [BIN_BITS-1:0]   b1_bin_low,
  output logic [8:0]            b1_frac_z,
  output logic [8:0]            b1_frac_z_comp,
  output logic [8:0]            b1_frac_x,
  output logic [8:0]            b1_frac_x_comp,
  output logic [8:0]            b1_frac_y,
  output logic [8:0]            b1_frac_y_comp,
  output logic [BIN_BITS-1:0]   b1_vertex_bin,
  output logic [2:0]            b1_vertex_col,
  output logic [ROW_BITS-1:0]   b1_vertex_row,
  output logic                  b1_bank,
  output logic                  b1_enter,
  output logic [COL_BITS-1:0]   b1_next_col,
  output logic [ROW_BITS-1:0]   b1_next_row,
  output logic                  b1_next_skip
);

  // CELL COUNTERS
  logic [8:0]          cell_x;
  logic [1:0]          cell_col;
  logic [32:0]         frac_x_acc;
  logic [9:0]          cell_y;
  logic [3:0]          cell_row;
  logic [33:0]         frac_y_acc;
  logic                bank;
  logic                enter;
  logic [COL_BITS-1:0] next_col;
  logic [ROW_BITS-1:0] next_row;
  logic                next_skip;

  logic [8:0]          cell_x_next;
  logic [1:0]          cell_col_next;
  logic [32:0]         frac_x_acc_next;
  logic [9:0]          cell_y_next;
  logic [3:0]          cell_row_next;
  logic [33:0]         frac_y_acc_next;
  logic                column_step;
  logic                cell_x_wrap;
  logic                new_cell;
  logic                frame_first;
  logic                enter_next;
  logic [4:0]          lane_base;

  assign cell_x_wrap = (cell_x == cell_w_last);
  assign column_step = push_past8 & ~((cell_col == 2'd3) & cell_x_wrap);
  assign frame_first = push_first & push_line0;
  assign new_cell = push_first | (column_step & cell_x_wrap);
  assign enter_next = new_cell & ~frame_first;
  assign lane_base = {1'b0, lane_index, 2'b00};

  always_comb begin
    cell_x_next = cell_x;
    cell_col_next = cell_col;
    frac_x_acc_next = frac_x_acc;
    if (push_first) begin
      cell_x_next = '0;
      cell_col_next = '0;
      frac_x_acc_next = '0;
    end else if (column_step & cell_x_wrap) begin
      cell_x_next = '0;
      cell_col_next = cell_col + 2'd1;
      frac_x_acc_next = '0;
    end else if (column_step) begin
      cell_x_next = cell_x + 9'd1;
      frac_x_acc_next = frac_x_acc + {9'd0, recip_w};
    end
  end

  always_comb begin
    cell_y_next = cell_y;
    cell_row_next = cell_row;
    frac_y_acc_next = frac_y_acc;
    if (push_first) begin
      if (push_line0) begin
        cell_y_next = '0;
        cell_row_next = '0;
        frac_y_acc_next = '0;
      end else if (cell_y == cell_h_last) begin
        cell_y_next = '0;
        cell_row_next = cell_row + 4'd1;
        frac_y_acc_next = '0;
      end else begin
        cell_y_next = cell_y + 10'd1;
        frac_y_acc_next = frac_y_acc + {10'd0, recip_h};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      cell_x <= cell_x_next;
      cell_col <= cell_col_next;
      frac_x_acc <= frac_x_acc_next;
      cell_y <= cell_y_next;
      cell_row <= cell_row_next;
      frac_y_acc <= frac_y_acc_next;
      bank <= ~frame_first & (bank ^ enter_next);
      enter <= enter_next;
    end
  end

  // NEXT CELL
  // Leaving the last cell of a line, the next cell is the first one of the next line.
  always_ff @(posedge clk) begin
    if (push) begin
      if (cell_col_next != 2'd3) begin
        next_col <= lane_base + {3'd0, cell_col_next} + 5'd1;
        next_row <= cell_row_next;
        next_skip <= 1'b0;
      end else begin
        next_col <= lane_base;
        next_row <= cell_row_next + {3'd0, (cell_y_next == cell_h_last)};
        next_skip <= push_flush;
      end
    end
  end

  // STAGE B1
  logic [16:0] bin_scaled;
  logic [7:0]  frac_x;
  logic [7:0]  frac_y;

  assign bin_scaled = b0_guide * 17'(LUMA_BINS - 1);
  assign frac_x = (frac_x_acc[32:24] != '0) ? 8'hff : frac_x_acc[23:16];
  assign frac_y = (frac_y_acc[33:24] != '0) ? 8'hff : frac_y_acc[23:16];

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= b0_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    b1_sof <= b0_sof;
    b1_eol <= b0_eol;
    b1_owned <= b0_owned;
    b1_rgb <= b0_rgb;
    b1_luma <= b0_luma;
    b1_guide <= b0_guide;
    b1_bin_low <= bin_scaled[16:12];
    b1_frac_z <= {1'b0, bin_scaled[11:4]};
    b1_frac_z_comp <= 9'd256 - {1'b0, bin_scaled[11:4]};
    b1_frac_x <= {1'b0, frac_x};
    b1_frac_x_comp <= 9'd256 - {1'b0, frac_x};
    b1_frac_y <= {1'b0, frac_y};
    b1_frac_y_comp <= 9'd256 - {1'b0, frac_y};
    b1_vertex_bin <= BIN_BITS'((bin_scaled + 17'd2048) >> 12);
    b1_vertex_col <= {1'b0, cell_col} + {2'd0, ({cell_x, 1'b0} >= {1'b0, cell_w})};
    b1_vertex_row <= cell_row + {3'd0, ({cell_y, 1'b0} >= {1'b0, cell_h})};
    b1_bank <= bank;
    b1_enter <= enter;
    b1_next_col <= next_col;
    b1_next_row <= next_row;
    b1_next_skip <= next_skip;
  end

endmodule
