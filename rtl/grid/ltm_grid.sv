// Grid partition: frame accumulation of count and luma sum, and the blanking update of the gain grid.
module ltm_grid
  import ltm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [GRID_CHAINS-1:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [GRID_CHAINS-1:0]            scan_out,

  // EVICTIONS FROM LANES 0 TO 3
  input  logic                              acc0_valid,
  output logic                              acc0_ready,
  input  logic [COL_BITS-1:0]               acc0_col,
  input  logic [ROW_BITS-1:0]               acc0_row,
  input  logic [BIN_BITS-1:0]               acc0_bin,
  input  logic [COUNT_BITS-1:0]             acc0_count,
  input  logic [SUM_BITS-1:0]               acc0_sum,
  input  logic                              acc1_valid,
  output logic                              acc1_ready,
  input  logic [COL_BITS-1:0]               acc1_col,
  input  logic [ROW_BITS-1:0]               acc1_row,
  input  logic [BIN_BITS-1:0]               acc1_bin,
  input  logic [COUNT_BITS-1:0]             acc1_count,
  input  logic [SUM_BITS-1:0]               acc1_sum,
  input  logic                              acc2_valid,
  output logic                              acc2_ready,
  input  logic [COL_BITS-1:0]               acc2_col,
  input  logic [ROW_BITS-1:0]               acc2_row,
  input  logic [BIN_BITS-1:0]               acc2_bin,
  input  logic [COUNT_BITS-1:0]             acc2_count,
  input  logic [SUM_BITS-1:0]               acc2_sum,
  input  logic                              acc3_valid,
  output logic                              acc3_ready,
  input  logic [COL_BITS-1:0]               acc3_col,
  input  logic [ROW_BITS-1:0]               acc3_row,
  input  logic [BIN_BITS-1:0]               acc3_bin,
  input  logic [COUNT_BITS-1:0]             acc3_count,
  input  logic [SUM_BITS-1:0]               acc3_sum,

  // GAIN BANKS
  output logic                              gain_rd_valid,
  input  logic                              gain_rd_ready,
  output logic [COL_BITS-1:0]               gain_rd_col,
  output logic [ROW_BITS-1:0]               gain_rd_row,
  input  logic                              gain_rd_rsp_valid,
  input  logic [COLUMN_BITS-1:0]            gain_rd_rsp_data,
  output logic                              gain_wr_valid,
  input  logic                              gain_wr_ready,
  output logic [COL_BITS-1:0]               gain_wr_col,
  output logic [ROW_BITS-1:0]               gain_wr_row,
  output logic [COLUMN_BITS-1:0]            gain_wr_data,

  // CONFIGURATION
  input  logic                              cfg_lcurve_we,
  input  logic [5:0]                        cfg_lcurve_addr,
  input  logic [GAIN_BITS-1:0]              cfg_lcurve_data,
  input  logic [8:0]                        cfg_filter_k,
  input  logic                              cfg_update,

  // STATUS
  output logic                              sts_idle,
  output logic                              sts_update_done
);

  // RESET
  // The reset is registered at the pin, so the top's reset net ends on one flop and its fanout stays
  // inside the partition. Test mode takes the pin directly, as the top's synchronizers do.
  logic rst_pin_q_n;
  logic local_rst_n;

  always_ff @(posedge clk) begin
    rst_pin_q_n <= rst_n;
  end

  assign local_rst_n = test_mode ? rst_n : rst_pin_q_n;

  localparam int INDEX_BITS = 12;                   // word index, macro in bits 11:8
  localparam int WORD_BITS = GRID_SUM_BITS + GRID_COUNT_BITS;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // SEQUENCER
  logic        read_slot;
  logic        accumulate;
  logic        accept;
  logic        clear;
  logic [7:0]  clear_address;
  logic        capture;
  logic        start_y;
  logic        start_x;
  logic        start_z;
  logic        filtering;
  logic        busy;
  logic        pass_done;
  logic        filter_done;

  ltm_grid_control u_control (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .cfg_update      (cfg_update),
    .busy            (busy),
    .pass_done       (pass_done),
    .filter_done     (filter_done),
    .read_slot       (read_slot),
    .accumulate      (accumulate),
    .accept          (accept),
    .clear           (clear),
    .clear_address   (clear_address),
    .capture         (capture),
    .start_y         (start_y),
    .start_x         (start_x),
    .start_z         (start_z),
    .filtering       (filtering),
    .sts_idle        (sts_idle),
    .sts_update_done (sts_update_done)
  );

  // EVICTION INPUTS
  logic [LANES-1:0]                  acc_valid;
  logic [LANES-1:0]                  acc_ready;
  logic [LANES-1:0][COL_BITS-1:0]    acc_col;
  logic [LANES-1:0][ROW_BITS-1:0]    acc_row;
  logic [LANES-1:0][BIN_BITS-1:0]    acc_bin;
  logic [LANES-1:0][COUNT_BITS-1:0]  acc_count;
  logic [LANES-1:0][SUM_BITS-1:0]    acc_sum;
  logic [LANES-1:0]                  head_valid;
  logic [LANES-1:0][INDEX_BITS-1:0]  head_index;
  logic [LANES-1:0][COUNT_BITS-1:0]  head_count;
  logic [LANES-1:0][SUM_BITS-1:0]    head_sum;
  logic [LANES-1:0]                  head_taken;
  logic [LANES-1:0]                  lane_busy;

  assign acc_valid = {acc3_valid, acc2_valid, acc1_valid, acc0_valid};
  assign acc_col = {acc3_col, acc2_col, acc1_col, acc0_col};
  assign acc_row = {acc3_row, acc2_row, acc1_row, acc0_row};
  assign acc_bin = {acc3_bin, acc2_bin, acc1_bin, acc0_bin};
  assign acc_count = {acc3_count, acc2_count, acc1_count, acc0_count};
  assign acc_sum = {acc3_sum, acc2_sum, acc1_sum, acc0_sum};
  assign acc0_ready = acc_ready[0];
  assign acc1_ready = acc_ready[1];
  assign acc2_ready = acc_ready[2];
  assign acc3_ready = acc_ready[3];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ltm_grid_ingress #(
      .INDEX_BITS (INDEX_BITS)
    ) u_ingress (
      .clk        (clk),
      .rst_n      (local_rst_n),
      .accept     (accept),
      .acc_valid  (acc_valid[lane]),
      .acc_ready  (acc_ready[lane]),
      .acc_col    (acc_col[lane]),
      .acc_row    (acc_row[lane]),
      .acc_bin    (acc_bin[lane]),
      .acc_count  (acc_count[lane]),
      .acc_sum    (acc_sum[lane]),
      .head_valid (head_valid[lane]),
      .head_index (head_index[lane]),
      .head_count (head_count[lane]),
      .head_sum   (head_sum[lane]),
      .head_taken (head_taken[lane]),
      .busy       (lane_busy[lane])
    );
  end

  // ACCUMULATION
  logic                   accumulate_valid;
  logic                   accumulate_write;
  logic [INDEX_BITS-1:0]  accumulate_index;
  logic [WORD_BITS-1:0]   accumulate_data;
  logic                   accumulate_busy;
  logic [WORD_BITS-1:0]   read_word;

  ltm_grid_accumulate #(
    .INDEX_BITS (INDEX_BITS)
  ) u_accumulate (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .enable        (accumulate),
    .read_slot     (read_slot),
    .head_valid    (head_valid),
    .head_index    (head_index),
    .head_count    (head_count),
    .head_sum      (head_sum),
    .head_taken    (head_taken),
    .request_valid (accumulate_valid),
    .request_write (accumulate_write),
    .request_index (accumulate_index),
    .request_data  (accumulate_data),
    .read_word     (read_word),
    .busy          (accumulate_busy)
  );

  assign busy = |lane_busy || accumulate_busy;

  // BLUR PASSES
  logic                        blur_request_valid;
  logic                        blur_request_write;
  logic [INDEX_BITS-1:0]       blur_request_index;
  logic [WORD_BITS-1:0]        blur_request_data;
  logic                        vertex_go;
  logic                        blur_valid;
  logic [GRID_COUNT_BITS-1:0]  blur_count;
  logic [GRID_SUM_BITS-1:0]    blur_sum;

  ltm_grid_blur #(
    .INDEX_BITS (INDEX_BITS)
  ) u_blur (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .start_y       (start_y),
    .start_x       (start_x),
    .start_z       (start_z),
    .read_slot     (read_slot),
    .vertex_go     (vertex_go),
    .request_valid (blur_request_valid),
    .request_write (blur_request_write),
    .request_index (blur_request_index),
    .request_data  (blur_request_data),
    .read_word     (read_word),
    .pass_done     (pass_done),
    .blur_valid    (blur_valid),
    .blur_count    (blur_count),
    .blur_sum      (blur_sum)
  );

  // MACROS
  // Accumulation and the blur passes never run together, so their requests share the port
  // and the mode alone selects between them.
  logic                   request_valid;
  logic                   request_write;
  logic [INDEX_BITS-1:0]  request_index;
  logic [WORD_BITS-1:0]   request_data;

  assign request_valid = accumulate_valid || blur_request_valid;
  assign request_write = accumulate ? accumulate_write : blur_request_write;
  assign request_index = accumulate ? accumulate_index : blur_request_index;
  assign request_data = accumulate ? accumulate_data : blur_request_data;

  ltm_grid_memory #(
    .INDEX_BITS (INDEX_BITS)
  ) u_memory (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .clear         (clear),
    .clear_address (clear_address),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_index (request_index),
    .request_data  (request_data),
    .read_word     (read_word)
  );

  // MEAN, CURVE AND FILTER
  logic                  mean_valid;
  logic [11:0]           mean;
  logic                  target_valid;
  logic [GAIN_BITS-1:0]  target;

  ltm_grid_divide u_divide (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .active    (filtering),
    .in_valid  (blur_valid),
    .in_count  (blur_count),
    .in_sum    (blur_sum),
    .out_valid (mean_valid),
    .mean      (mean)
  );

  ltm_grid_curve u_curve (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .load         (cfg_lcurve_we),
    .load_address (cfg_lcurve_addr),
    .load_data    (cfg_lcurve_data),
    .in_valid     (mean_valid),
    .mean         (mean),
    .out_valid    (target_valid),
    .target       (target)
  );

  ltm_grid_filter u_filter (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .start             (start_z),
    .capture           (capture),
    .filter_k          (cfg_filter_k),
    .vertex_go         (vertex_go),
    .done              (filter_done),
    .in_valid          (target_valid),
    .target            (target),
    .gain_rd_valid     (gain_rd_valid),
    .gain_rd_ready     (gain_rd_ready),
    .gain_rd_col       (gain_rd_col),
    .gain_rd_row       (gain_rd_row),
    .gain_rd_rsp_valid (gain_rd_rsp_valid),
    .gain_rd_rsp_data  (gain_rd_rsp_data),
    .gain_wr_valid     (gain_wr_valid),
    .gain_wr_ready     (gain_wr_ready),
    .gain_wr_col       (gain_wr_col),
    .gain_wr_row       (gain_wr_row),
    .gain_wr_data      (gain_wr_data)
  );

endmodule
