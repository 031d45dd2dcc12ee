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
  logic [COLUMN_BITS-1:0] old_gains;
  logic [BIN_BITS-1:0]    used;                  // old gains taken by the filter
  logic                   last_asked;
  logic                   collector_idle;
  logic [1:0]             stage_valid;           // difference, products
  logic [BIN_BITS-1:0]    collected;

  assign last_asked = gain_rd_col == COL_BITS'(GRID_COLS - 1) && gain_rd_row == ROW_BITS'(GRID_ROWS - 1);
  assign collector_idle = stage_valid == '0 && collected == '0 && !gain_wr_valid;
  assign vertex_go = old_state == OLD_READY && collector_idle;
  assign gain_rd_valid = old_state == OLD_ASK;

  // OLD GAIN REQUESTS
  // The next column is asked for as soon as the filter has taken every gain of the last one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_state <= OLD_OFF;
    end else begin
      case (old_state)
        OLD_OFF: begin
          if (start) begin
            old_state <= OLD_ASK;
          end
        end
        OLD_EMPTY: begin
          old_state <= OLD_ASK;
        end
        OLD_ASK: begin
          if (gain_rd_ready) begin
            old_state <= OLD_WAIT;
          end
        end
        OLD_WAIT: begin
          if (gain_rd_rsp_valid) begin
            old_state <= OLD_READY;
          end
        end
        OLD_READY: begin
          if (collector_idle) begin
            old_state <= OLD_USE;
          end
        end
        OLD_USE: begin
          if (in_valid && used == BIN_BITS'(LUMA_BINS - 1) && last_asked) begin
            old_state <= OLD_OFF;
          end else if (in_valid && used == BIN_BITS'(LUMA_BINS - 1)) begin
            old_state <= OLD_EMPTY;
          end
        end
        default: begin
          old_state <= OLD_OFF;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      gain_rd_col <= '0;
      gain_rd_row <= '0;
    end else if (old_state == OLD_EMPTY) begin
      gain_rd_row <= (gain_rd_row == ROW_BITS'(GRID_ROWS - 1)) ? '0 : gain_rd_row + 1'b1;
      gain_rd_col <= (gain_rd_row == ROW_BITS'(GRID_ROWS - 1)) ? gain_rd_col + 1'b1 : gain_rd_col;
    end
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collected <= '0;
      gain_wr_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (stage_valid[1]) begin
        collected <= (collected == BIN_BITS'(LUMA_BINS - 1)) ? '0 : collected + 1'b1;
      end
      if (stage_valid[1] && collected == BIN_BITS'(LUMA_BINS - 1)) begin
        gain_wr_valid <= 1'b1;
      end else if (gain_wr_ready) begin
        gain_wr_valid <= 1'b0;
        done <= gain_wr_valid && gain_wr_col == COL_BITS'(GRID_COLS - 1) && gain_wr_row == ROW_BITS'(GRID_ROWS - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      gain_wr_data <= {GAIN_BITS'(filtered >>> 8), gain_wr_data[COLUMN_BITS-1:GAIN_BITS]};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      gain_wr_col <= '0;
      gain_wr_row <= '0;
    end else if (gain_wr_valid && gain_wr_ready) begin
      gain_wr_row <= (gain_wr_row == ROW_BITS'(GRID_ROWS - 1)) ? '0 : gain_wr_row + 1'b1;
      gain_wr_col <= (gain_wr_row == ROW_BITS'(GRID_ROWS - 1)) ? gain_wr_col + 1'b1 : gain_wr_col;
    end
  end

endmodule
