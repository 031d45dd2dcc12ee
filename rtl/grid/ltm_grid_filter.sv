// Temporal filter that turns old gain columns into new ones, one vertex column at a time.
module ltm_grid_filter
  import ltm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic                    capture,
  input  logic [8:0]              filter_k,
  output logic                    vertex_go,
  output logic                    done,
  input  logic                    in_valid,
  input  logic [GAIN_BITS-1:0]    target,
  output logic                    gain_rd_valid,
  input  logic                    gain_rd_ready,
  output logic [COL_BITS-1:0]     gain_rd_col,
  output logic [ROW_BITS-1:0]     gain_rd_row,
  input  logic                    gain_rd_rsp_valid,
  input  logic [COLUMN_BITS-1:0]  gain_rd_rsp_data,
  output logic                    gain_wr_valid,
  input  logic                    gain_wr_ready,
  output logic [COL_BITS-1:0]     gain_wr_col,
  output logic [ROW_BITS-1:0]     gain_wr_row,
  output logic [COLUMN_BITS-1:0]  gain_wr_data
);

  // OLD GAIN COLUMN STATES
  typedef enum logic [2:0] {
    OLD_OFF,
    OLD_EMPTY,
    OLD_ASK,
    OLD_WAIT,
    OLD_READY,
    OLD_USE
  } old_state_t;

  old_state_t             old_state;
  old_state_t             old_state_next;
  logic [COLUMN_BITS-1:0] old_gains;
  logic [BIN_BITS-1:0]    used;                  // old gains taken by the filter
  logic [COL_BITS-1:0]    read_col;
  logic [ROW_BITS-1:0]    read_row;
  logic [COL_BITS-1:0]    read_col_next;
  logic [ROW_BITS-1:0]    read_row_next;
  logic                   last_asked;
  logic                   collector_idle;
  logic [1:0]             stage_valid;           // difference, products
  logic [BIN_BITS-1:0]    collected;
  logic                   write_valid;
  logic [COL_BITS-1:0]    write_col;
  logic [ROW_BITS-1:0]    write_row;

  assign last_asked = read_col == COL_BITS'(GRID_COLS - 1) && read_row == ROW_BITS'(GRID_ROWS - 1);
  assign collector_idle = stage_valid == '0 && collected == '0 && !write_valid;
  assign vertex_go = old_state == OLD_READY && collector_idle;

  // OLD GAIN REQUESTS
  // The next column is asked for as soon as the filter has taken every gain of the last one.
  always_comb begin
    old_state_next = old_state;
    case (old_state)
      OLD_OFF: begin
        if (start) begin
          old_state_next = OLD_ASK;
        end
      end
      OLD_EMPTY: begin
        old_state_next = OLD_ASK;
      end
      OLD_ASK: begin
        if (gain_rd_ready) begin
          old_state_next = OLD_WAIT;
        end
      end
      OLD_WAIT: begin
        if (gain_rd_rsp_valid) begin
          old_state_next = OLD_READY;
        end
      end
      OLD_READY: begin
        if (collector_idle) begin
          old_state_next = OLD_USE;
        end
      end
      OLD_USE: begin
        if (in_valid && used == BIN_BITS'(LUMA_BINS - 1) && last_asked) begin
          old_state_next = OLD_OFF;
        end else if (in_valid && used == BIN_BITS'(LUMA_BINS - 1)) begin
          old_state_next = OLD_EMPTY;
        end
      end
      default: begin
        old_state_next = OLD_OFF;
      end
    endcase
  end

  always_comb begin
    read_col_next = read_col;
    read_row_next = read_row;
    if (start) begin
      read_col_next = '0;
      read_row_next = '0;
    end else if (old_state == OLD_EMPTY) begin
      read_row_next = (read_row == ROW_BITS'(GRID_ROWS - 1)) ? '0 : read_row + 1'b1;
      read_col_next = (read_row == ROW_BITS'(GRID_ROWS - 1)) ? read_col + 1'b1 : read_col;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_state <= OLD_OFF;
    end else begin
      old_state <= old_state_next;
    end
  end

  always_ff @(posedge clk) begin
    read_col <= read_col_next;
    read_row <= read_row_next;
  end

  always_ff @(posedge clk) begin
    if (old_state == OLD_WAIT && gain_rd_rsp_valid) begin
      old_gains <= gain_rd_rsp_data;
      used <= '0;
    end else if (in_valid) begin
      old_gains <= old_gains >> GAIN_BITS;
      used <= used + 1'b1;
    end
  end

  // WEIGHT
  logic [8:0] weight;

  always_ff @(posedge clk) begin
    if (capture) begin
      weight <= filter_k;
    end
  end

  // FILTER
  // new = (256 * old + (target - old) * k + 128) >> 8, with the product split at bit 4 of k
  // so that each stage holds one short multiplication or one sum. Weights above 256
  // extrapolate and the result wraps to 16 bits.
  logic signed [GAIN_BITS:0]  difference;
  logic [GAIN_BITS-1:0]       difference_old;
  logic signed [21:0]         low_product;
  logic signed [22:0]         high_product;
  logic [GAIN_BITS-1:0]       product_old;
  logic signed [26:0]         filtered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    difference <= signed'({1'b0, target}) - signed'({1'b0, old_gains[GAIN_BITS-1:0]});
    difference_old <= old_gains[GAIN_BITS-1:0];
    low_product <= difference * signed'({1'b0, weight[3:0]});
    high_product <= difference * signed'({1'b0, weight[8:4]});
    product_old <= difference_old;
  end

  assign filtered = signed'({3'b000, product_old, 8'h80}) + (27'(high_product) <<< 4) + 27'(low_product);

  // NEW GAIN COLUMN
  logic                   write_valid_next;
  logic [COL_BITS-1:0]    write_col_next;
  logic [ROW_BITS-1:0]    write_row_next;
  logic                   write_last;

  assign write_last = write_col == COL_BITS'(GRID_COLS - 1) && write_row == ROW_BITS'(GRID_ROWS - 1);

  always_comb begin
    write_valid_next = write_valid;
    if (stage_valid[1] && collected == BIN_BITS'(LUMA_BINS - 1)) begin
      write_valid_next = 1'b1;
    end else if (gain_wr_ready) begin
      write_valid_next = 1'b0;
    end
  end

  always_comb begin
    write_col_next = write_col;
    write_row_next = write_row;
    if (start) begin
      write_col_next = '0;
      write_row_next = '0;
    end else if (write_valid && gain_wr_ready) begin
      write_row_next = (write_row == ROW_BITS'(GRID_ROWS - 1)) ? '0 : write_row + 1'b1;
      write_col_next = (write_row == ROW_BITS'(GRID_ROWS - 1)) ? write_col + 1'b1 : write_col;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collected <= '0;
      write_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      if (stage_valid[1]) begin
        collected <= (collected == BIN_BITS'(LUMA_BINS - 1)) ? '0 : collected + 1'b1;
      end
      write_valid <= write_valid_next;
      done <= !(stage_valid[1] && collected == BIN_BITS'(LUMA_BINS - 1)) && gain_wr_ready && write_valid
           && write_last;
    end
  end

  always_ff @(posedge clk) begin
    write_col <= write_col_next;
    write_row <= write_row_next;
  end

  // GAIN PORTS
  // The gain ports are driven by flops of their own, kept apart from the internal counters and
  // flags so that the placer can put them by the pins. They hold the inverse, because the scan
  // flop has only a QN output and an inverter would not fit in the port budget. The write data
  // shifts in bin order and is complete when gain_wr_valid rises.
  logic                    read_valid_n;
  logic [COL_BITS-1:0]     read_col_n;
  logic [ROW_BITS-1:0]     read_row_n;
  logic                    write_valid_n;
  logic [COL_BITS-1:0]     write_col_n;
  logic [ROW_BITS-1:0]     write_row_n;
  logic [COLUMN_BITS-1:0]  write_gains_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_n <= 1'b1;
      write_valid_n <= 1'b1;
    end else begin
      read_valid_n <= old_state_next != OLD_ASK;
      write_valid_n <= !write_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    read_col_n <= ~read_col_next;
    read_row_n <= ~read_row_next;
    write_col_n <= ~write_col_next;
    write_row_n <= ~write_row_next;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      write_gains_n <= {~GAIN_BITS'(filtered >>> 8), write_gains_n[COLUMN_BITS-1:GAIN_BITS]};
    end
  end

  assign gain_rd_valid = !read_valid_n;
  assign gain_rd_col = ~read_col_n;
  assign gain_rd_row = ~read_row_n;
  assign gain_wr_valid = !write_valid_n;
  assign gain_wr_col = ~write_col_n;
  assign gain_wr_row = ~write_row_n;
  assign gain_wr_data = ~write_gains_n;

endmodule
