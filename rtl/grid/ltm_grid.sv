// Grid partition: frame accumulation of count and luma sum, and the blanking update of the gain grid.
module ltm_grid
  import ltm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [GRID_CHAINS-1:0]            scan_in,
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

endmodule
