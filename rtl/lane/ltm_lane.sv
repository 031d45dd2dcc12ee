// Stripe lane: luma, line buffers, prefilter, splat, slice, curves, blend and apply for one stripe.
module ltm_lane
  import ltm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [LANE_CHAINS-1:0]    scan_in,
  output logic [LANE_CHAINS-1:0]    scan_out,
  input  logic [1:0]                lane_index,

  // PIXEL INPUT
  input  logic                      pix_in_valid,
  output logic                      pix_in_ready,
  input  logic [PIXEL_BITS-1:0]     pix_in_data,
  input  logic                      pix_in_sof,
  input  logic                      pix_in_eol,

  // PIXEL OUTPUT
  output logic                      pix_out_valid,
  input  logic                      pix_out_ready,
  output logic [PIXEL_BITS-1:0]     pix_out_data,
  output logic                      pix_out_sof,
  output logic                      pix_out_eol,

  // REFILL
  output logic                      refill_req_valid,
  output logic [COL_BITS-1:0]       refill_req_col,
  output logic [ROW_BITS-1:0]       refill_req_row,
  output logic [2:0]                refill_req_slot,
  input  logic                      refill_rsp_valid,
  input  logic [2:0]                refill_rsp_slot,
  input  logic [COLUMN_BITS-1:0]    refill_rsp_data,

  // EVICTIONS
  output logic                      acc_valid,
  input  logic                      acc_ready,
  output logic [COL_BITS-1:0]       acc_col,
  output logic [ROW_BITS-1:0]       acc_row,
  output logic [BIN_BITS-1:0]       acc_bin,
  output logic [COUNT_BITS-1:0]     acc_count,
  output logic [SUM_BITS-1:0]       acc_sum,

  // CONFIGURATION
  input  logic [10:0]               cfg_width,
  input  logic [12:0]               cfg_height,
  input  logic [8:0]                cfg_cell_w,
  input  logic [9:0]                cfg_cell_h,
  input  logic [23:0]               cfg_recip_w,
  input  logic [23:0]               cfg_recip_h,
  input  logic [8:0]                cfg_blend,
  input  logic                      cfg_gcurve_we,
  input  logic [5:0]                cfg_gcurve_addr,
  input  logic [GAIN_BITS-1:0]      cfg_gcurve_data,
  input  logic                      cfg_start,
  input  logic                      cfg_frame_go,
  input  logic                      cfg_discard,

  // STATUS
  output logic                      sts_idle,
  output logic                      sts_sof_held,
  output logic                      sts_swept,
  output logic                      sts_short_line,
  output logic                      sts_long_line,
  output logic                      sts_short_frame,
  output logic                      sts_long_frame
);

endmodule
