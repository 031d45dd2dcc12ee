// Tone mapping engine top: four stripe lanes, the grid partition, gain banks, refill crossbar and APB registers.
module ltm_top
  import ltm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pclk,
  input  logic                          presetn,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [ALL_CHAINS-1:0]         scan_in,
  output logic [ALL_CHAINS-1:0]         scan_out,

  // PIXEL INPUT, LANE s IN BITS [36s+35:36s]
  input  logic [LANES-1:0]              pix_in_valid,
  output logic [LANES-1:0]              pix_in_ready,
  input  logic [LANES*PIXEL_BITS-1:0]   pix_in_data,
  input  logic [LANES-1:0]              pix_in_sof,
  input  logic [LANES-1:0]              pix_in_eol,

  // PIXEL OUTPUT
  output logic [LANES-1:0]              pix_out_valid,
  input  logic [LANES-1:0]              pix_out_ready,
  output logic [LANES*PIXEL_BITS-1:0]   pix_out_data,
  output logic [LANES-1:0]              pix_out_sof,
  output logic [LANES-1:0]              pix_out_eol,

  // APB
  input  logic [11:0]                   apb_paddr,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [31:0]                   apb_pwdata,
  input  logic [3:0]                    apb_pstrb,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr
);

  localparam int GRID_SCAN_BASE = TOP_CHAINS;
  localparam int LANE_SCAN_BASE = TOP_CHAINS + GRID_CHAINS;

  // RESETS
  logic clk_rst_n;
  logic apb_rst_n;

  ltm_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_rst_n)
  );

  ltm_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_pin_n  (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // SCAN
  // The top's own chains are stitched after placement, so their outputs are tied off here.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // APB REGISTERS
  logic                           commit_request;
  logic                           commit_ack;
  logic [7:0][23:0]               geometry_held;
  logic [CURVE_POINTS-1:0][15:0]  local_curve_held;
  logic [CURVE_POINTS-1:0][15:0]  global_curve_held;
  logic                           status_request;
  logic                           status_ack;
  logic [18:0]                    status_data;

  ltm_top_apb u_apb (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_rst_n      (clk_rst_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .commit_request (commit_request),
    .commit_ack     (commit_ack),
    .geometry       (geometry_held),
    .local_curve    (local_curve_held),
    .global_curve   (global_curve_held),
    .status_request (status_request),
    .status_ack     (status_ack),
    .status_data    (status_data)
  );

  // ACTIVE CONFIGURATION
  logic                 copy_allowed;
  logic                 copy_wanted;
  logic                 broadcast_busy;
  logic [10:0]          cfg_width;
  logic [12:0]          cfg_height;
  logic [8:0]           cfg_cell_w;
  logic [9:0]           cfg_cell_h;
  logic [23:0]          cfg_recip_w;
  logic [23:0]          cfg_recip_h;
  logic [8:0]           cfg_blend;
  logic [8:0]           cfg_filter_k;
  logic                 cfg_curve_we;
  logic [5:0]           cfg_curve_addr;
  logic [GAIN_BITS-1:0] cfg_gcurve_data;
  logic [GAIN_BITS-1:0] cfg_lcurve_data;

  ltm_top_config u_config (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .apb_rst_n         (apb_rst_n),
    .commit_request    (commit_request),
    .commit_ack        (commit_ack),
    .geometry_held     (geometry_held),
    .local_curve_held  (local_curve_held),
    .global_curve_held (global_curve_held),
    .copy_allowed      (copy_allowed),
    .copy_wanted       (copy_wanted),
    .broadcast_busy    (broadcast_busy),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_cell_w        (cfg_cell_w),
    .cfg_cell_h        (cfg_cell_h),
    .cfg_recip_w       (cfg_recip_w),
    .cfg_recip_h       (cfg_recip_h),
    .cfg_blend         (cfg_blend),
    .cfg_filter_k      (cfg_filter_k),
    .cfg_curve_we      (cfg_curve_we),
    .cfg_curve_addr    (cfg_curve_addr),
    .cfg_gcurve_data   (cfg_gcurve_data),
    .cfg_lcurve_data   (cfg_lcurve_data)
  );

  // STATUS
  logic [16:0] flag_events;
  logic        frame_in_progress;
  logic        engine_ready;

  ltm_top_status u_status (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .apb_rst_n         (apb_rst_n),
    .flag_events       (flag_events),
    .frame_in_progress (frame_in_progress),
    .engine_ready      (engine_ready),
    .status_request    (status_request),
    .status_ack        (status_ack),
    .status_data       (status_data)
  );

  // REFILL PORTS
  logic [LANES-1:0]                   refill_req_valid;
  logic [LANES-1:0][COL_BITS-1:0]     refill_req_col;
  logic [LANES-1:0][ROW_BITS-1:0]     refill_req_row;
  logic [LANES-1:0][2:0]              refill_req_slot;
  logic [LANES-1:0]                   refill_rsp_valid;
  logic [LANES-1:0][2:0]              refill_rsp_slot;
  logic [LANES-1:0][COLUMN_BITS-1:0]  refill_rsp_data;
  logic                               gain_rd_valid;
  logic                               gain_rd_ready;
  logic [COL_BITS-1:0]                gain_rd_col;
  logic [ROW_BITS-1:0]                gain_rd_row;
  logic                               gain_rd_rsp_valid;
  logic [COLUMN_BITS-1:0]             gain_rd_rsp_data;
  logic                               gain_wr_valid;
  logic                               gain_wr_ready;
  logic [COL_BITS-1:0]                gain_wr_col;
  logic [ROW_BITS-1:0]                gain_wr_row;
  logic [COLUMN_BITS-1:0]             gain_wr_data;

  // FRAME SEQUENCER
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_sof_held;
  logic [LANES-1:0] lane_swept;
  logic [LANES-1:0] lane_short_line;
  logic [LANES-1:0] lane_long_line;
  logic [LANES-1:0] lane_short_frame;
  logic [LANES-1:0] lane_long_frame;
  logic             grid_idle;
  logic             grid_update_done;
  logic             cfg_start;
  logic             cfg_frame_go;
  logic             cfg_discard;
  logic             cfg_update;
  logic             bank_clear;
  logic [6:0]       bank_clear_address;
  logic             write_pending;

  ltm_top_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .lane_idle          (lane_idle),
    .lane_sof_held      (lane_sof_held),
    .lane_swept         (lane_swept),
    .lane_short_line    (lane_short_line),
    .lane_long_line     (lane_long_line),
    .lane_short_frame   (lane_short_frame),
    .lane_long_frame    (lane_long_frame),
    .lane_refilled      (refill_rsp_valid),
    .grid_idle          (grid_idle),
    .grid_update_done   (grid_update_done),
    .cfg_start          (cfg_start),
    .cfg_frame_go       (cfg_frame_go),
    .cfg_discard        (cfg_discard),
    .cfg_update         (cfg_update),
    .bank_clear         (bank_clear),
    .bank_clear_address (bank_clear_address),
    .write_pending      (write_pending),
    .copy_allowed       (copy_allowed),
    .copy_wanted        (copy_wanted),
    .broadcast_busy     (broadcast_busy),
    .flag_events        (flag_events),
    .frame_in_progress  (frame_in_progress),
    .engine_ready       (engine_ready)
  );

  // GAIN BANKS AND REFILL
  ltm_top_refill u_refill (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .refill_req_valid  (refill_req_valid),
    .refill_req_col    (refill_req_col),
    .refill_req_row    (refill_req_row),
    .refill_req_slot   (refill_req_slot),
    .refill_rsp_valid  (refill_rsp_valid),
    .refill_rsp_slot   (refill_rsp_slot),
    .refill_rsp_data   (refill_rsp_data),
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
    .gain_wr_data      (gain_wr_data),
    .write_pending     (write_pending),
    .clear             (bank_clear),
    .clear_address     (bank_clear_address)
  );

  // STRIPE LANES
  logic [LANES-1:0]                  acc_valid;
  logic [LANES-1:0]                  acc_ready;
  logic [LANES-1:0][COL_BITS-1:0]    acc_col;
  logic [LANES-1:0][ROW_BITS-1:0]    acc_row;
  logic [LANES-1:0][BIN_BITS-1:0]    acc_bin;
  logic [LANES-1:0][COUNT_BITS-1:0]  acc_count;
  logic [LANES-1:0][SUM_BITS-1:0]    acc_sum;

  ltm_lane u_lane0 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[LANE_SCAN_BASE + 0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out         (scan_out[LANE_SCAN_BASE + 0*LANE_CHAINS +: LANE_CHAINS]),
    .lane_index       (2'd0),
    .pix_in_valid     (pix_in_valid[0]),
    .pix_in_ready     (pix_in_ready[0]),
    .pix_in_data      (pix_in_data[0*PIXEL_BITS +: PIXEL_BITS]),
    .pix_in_sof       (pix_in_sof[0]),
    .pix_in_eol       (pix_in_eol[0]),
    .pix_out_valid    (pix_out_valid[0]),
    .pix_out_ready    (pix_out_ready[0]),
    .pix_out_data     (pix_out_data[0*PIXEL_BITS +: PIXEL_BITS]),
    .pix_out_sof      (pix_out_sof[0]),
    .pix_out_eol      (pix_out_eol[0]),
    .refill_req_valid (refill_req_valid[0]),
    .refill_req_col   (refill_req_col[0]),
    .refill_req_row   (refill_req_row[0]),
    .refill_req_slot  (refill_req_slot[0]),
    .refill_rsp_valid (refill_rsp_valid[0]),
    .refill_rsp_slot  (refill_rsp_slot[0]),
    .refill_rsp_data  (refill_rsp_data[0]),
    .acc_valid        (acc_valid[0]),
    .acc_ready        (acc_ready[0]),
    .acc_col          (acc_col[0]),
    .acc_row          (acc_row[0]),
    .acc_bin          (acc_bin[0]),
    .acc_count        (acc_count[0]),
    .acc_sum          (acc_sum[0]),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_cell_w       (cfg_cell_w),
    .cfg_cell_h       (cfg_cell_h),
    .cfg_recip_w      (cfg_recip_w),
    .cfg_recip_h      (cfg_recip_h),
    .cfg_blend        (cfg_blend),
    .cfg_gcurve_we    (cfg_curve_we),
    .cfg_gcurve_addr  (cfg_curve_addr),
    .cfg_gcurve_data  (cfg_gcurve_data),
    .cfg_start        (cfg_start),
    .cfg_frame_go     (cfg_frame_go),
    .cfg_discard      (cfg_discard),
    .sts_idle         (lane_idle[0]),
    .sts_sof_held     (lane_sof_held[0]),
    .sts_swept        (lane_swept[0]),
    .sts_short_line   (lane_short_line[0]),
    .sts_long_line    (lane_long_line[0]),
    .sts_short_frame  (lane_short_frame[0]),
    .sts_long_frame   (lane_long_frame[0])
  );

  ltm_lane u_lane1 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[LANE_SCAN_BASE + 1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out         (scan_out[LANE_SCAN_BASE + 1*LANE_CHAINS +: LANE_CHAINS]),
    .lane_index       (2'd1),
    .pix_in_valid     (pix_in_valid[1]),
    .pix_in_ready     (pix_in_ready[1]),
    .pix_in_data      (pix_in_data[1*PIXEL_BITS +: PIXEL_BITS]),
    .pix_in_sof       (pix_in_sof[1]),
    .pix_in_eol       (pix_in_eol[1]),
    .pix_out_valid    (pix_out_valid[1]),
    .pix_out_ready    (pix_out_ready[1]),
    .pix_out_data     (pix_out_data[1*PIXEL_BITS +: PIXEL_BITS]),
    .pix_out_sof      (pix_out_sof[1]),
    .pix_out_eol      (pix_out_eol[1]),
    .refill_req_valid (refill_req_valid[1]),
    .refill_req_col   (refill_req_col[1]),
    .refill_req_row   (refill_req_row[1]),
    .refill_req_slot  (refill_req_slot[1]),
    .refill_rsp_valid (refill_rsp_valid[1]),
    .refill_rsp_slot  (refill_rsp_slot[1]),
    .refill_rsp_data  (refill_rsp_data[1]),
    .acc_valid        (acc_valid[1]),
    .acc_ready        (acc_ready[1]),
    .acc_col          (acc_col[1]),
    .acc_row          (acc_row[1]),
    .acc_bin          (acc_bin[1]),
    .acc_count        (acc_count[1]),
    .acc_sum          (acc_sum[1]),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_cell_w       (cfg_cell_w),
    .cfg_cell_h       (cfg_cell_h),
    .cfg_recip_w      (cfg_recip_w),
    .cfg_recip_h      (cfg_recip_h),
    .cfg_blend        (cfg_blend),
    .cfg_gcurve_we    (cfg_curve_we),
    .cfg_gcurve_addr  (cfg_curve_addr),
    .cfg_gcurve_data  (cfg_gcurve_data),
    .cfg_start        (cfg_start),
    .cfg_frame_go     (cfg_frame_go),
    .cfg_discard      (cfg_discard),
    .sts_idle         (lane_idle[1]),
    .sts_sof_held     (lane_sof_held[1]),
    .sts_swept        (lane_swept[1]),
    .sts_short_line   (lane_short_line[1]),
    .sts_long_line    (lane_long_line[1]),
    .sts_short_frame  (lane_short_frame[1]),
    .sts_long_frame   (lane_long_frame[1])
  );

  ltm_lane u_lane2 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[LANE_SCAN_BASE + 2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out         (scan_out[LANE_SCAN_BASE + 2*LANE_CHAINS +: LANE_CHAINS]),
    .lane_index       (2'd2),
    .pix_in_valid     (pix_in_valid[2]),
    .pix_in_ready     (pix_in_ready[2]),
    .pix_in_data      (pix_in_data[2*PIXEL_BITS +: PIXEL_BITS]),
    .pix_in_sof       (pix_in_sof[2]),
    .pix_in_eol       (pix_in_eol[2]),
    .pix_out_valid    (pix_out_valid[2]),
    .pix_out_ready    (pix_out_ready[2]),
    .pix_out_data     (pix_out_data[2*PIXEL_BITS +: PIXEL_BITS]),
    .pix_out_sof      (pix_out_sof[2]),
    .pix_out_eol      (pix_out_eol[2]),
    .refill_req_valid (refill_req_valid[2]),
    .refill_req_col   (refill_req_col[2]),
    .refill_req_row   (refill_req_row[2]),
    .refill_req_slot  (refill_req_slot[2]),
    .refill_rsp_valid (refill_rsp_valid[2]),
    .refill_rsp_slot  (refill_rsp_slot[2]),
    .refill_rsp_data  (refill_rsp_data[2]),
    .acc_valid        (acc_valid[2]),
    .acc_ready        (acc_ready[2]),
    .acc_col          (acc_col[2]),
    .acc_row          (acc_row[2]),
    .acc_bin          (acc_bin[2]),
    .acc_count        (acc_count[2]),
    .acc_sum          (acc_sum[2]),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_cell_w       (cfg_cell_w),
    .cfg_cell_h       (cfg_cell_h),
    .cfg_recip_w      (cfg_recip_w),
    .cfg_recip_h      (cfg_recip_h),
    .cfg_blend        (cfg_blend),
    .cfg_gcurve_we    (cfg_curve_we),
    .cfg_gcurve_addr  (cfg_curve_addr),
    .cfg_gcurve_data  (cfg_gcurve_data),
    .cfg_start        (cfg_start),
    .cfg_frame_go     (cfg_frame_go),
    .cfg_discard      (cfg_discard),
    .sts_idle         (lane_idle[2]),
    .sts_sof_held     (lane_sof_held[2]),
    .sts_swept        (lane_swept[2]),
    .sts_short_line   (lane_short_line[2]),
    .sts_long_line    (lane_long_line[2]),
    .sts_short_frame  (lane_short_frame[2]),
    .sts_long_frame   (lane_long_frame[2])
  );

  ltm_lane u_lane3 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[LANE_SCAN_BASE + 3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out         (scan_out[LANE_SCAN_BASE + 3*LANE_CHAINS +: LANE_CHAINS]),
    .lane_index       (2'd3),
    .pix_in_valid     (pix_in_valid[3]),
    .pix_in_ready     (pix_in_ready[3]),
    .pix_in_data      (pix_in_data[3*PIXEL_BITS +: PIXEL_BITS]),
    .pix_in_sof       (pix_in_sof[3]),
    .pix_in_eol       (pix_in_eol[3]),
    .pix_out_valid    (pix_out_valid[3]),
    .pix_out_ready    (pix_out_ready[3]),
    .pix_out_data     (pix_out_data[3*PIXEL_BITS +: PIXEL_BITS]),
    .pix_out_sof      (pix_out_sof[3]),
    .pix_out_eol      (pix_out_eol[3]),
    .refill_req_valid (refill_req_valid[3]),
    .refill_req_col   (refill_req_col[3]),
    .refill_req_row   (refill_req_row[3]),
    .refill_req_slot  (refill_req_slot[3]),
    .refill_rsp_valid (refill_rsp_valid[3]),
    .refill_rsp_slot  (refill_rsp_slot[3]),
    .refill_rsp_data  (refill_rsp_data[3]),
    .acc_valid        (acc_valid[3]),
    .acc_ready        (acc_ready[3]),
    .acc_col          (acc_col[3]),
    .acc_row          (acc_row[3]),
    .acc_bin          (acc_bin[3]),
    .acc_count        (acc_count[3]),
    .acc_sum          (acc_sum[3]),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_cell_w       (cfg_cell_w),
    .cfg_cell_h       (cfg_cell_h),
    .cfg_recip_w      (cfg_recip_w),
    .cfg_recip_h      (cfg_recip_h),
    .cfg_blend        (cfg_blend),
    .cfg_gcurve_we    (cfg_curve_we),
    .cfg_gcurve_addr  (cfg_curve_addr),
    .cfg_gcurve_data  (cfg_gcurve_data),
    .cfg_start        (cfg_start),
    .cfg_frame_go     (cfg_frame_go),
    .cfg_discard      (cfg_discard),
    .sts_idle         (lane_idle[3]),
    .sts_sof_held     (lane_sof_held[3]),
    .sts_swept        (lane_swept[3]),
    .sts_short_line   (lane_short_line[3]),
    .sts_long_line    (lane_long_line[3]),
    .sts_short_frame  (lane_short_frame[3]),
    .sts_long_frame   (lane_long_frame[3])
  );

  // GRID PARTITION
  ltm_grid u_grid (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[GRID_SCAN_BASE +: GRID_CHAINS]),
    .scan_out          (scan_out[GRID_SCAN_BASE +: GRID_CHAINS]),
    .acc0_valid         (acc_valid[0]),
    .acc0_ready         (acc_ready[0]),
    .acc0_col           (acc_col[0]),
    .acc0_row           (acc_row[0]),
    .acc0_bin           (acc_bin[0]),
    .acc0_count         (acc_count[0]),
    .acc0_sum           (acc_sum[0]),
    .acc1_valid         (acc_valid[1]),
    .acc1_ready         (acc_ready[1]),
    .acc1_col           (acc_col[1]),
    .acc1_row           (acc_row[1]),
    .acc1_bin           (acc_bin[1]),
    .acc1_count         (acc_count[1]),
    .acc1_sum           (acc_sum[1]),
    .acc2_valid         (acc_valid[2]),
    .acc2_ready         (acc_ready[2]),
    .acc2_col           (acc_col[2]),
    .acc2_row           (acc_row[2]),
    .acc2_bin           (acc_bin[2]),
    .acc2_count         (acc_count[2]),
    .acc2_sum           (acc_sum[2]),
    .acc3_valid         (acc_valid[3]),
    .acc3_ready         (acc_ready[3]),
    .acc3_col           (acc_col[3]),
    .acc3_row           (acc_row[3]),
    .acc3_bin           (acc_bin[3]),
    .acc3_count         (acc_count[3]),
    .acc3_sum           (acc_sum[3]),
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
    .gain_wr_data      (gain_wr_data),
    .cfg_lcurve_we     (cfg_curve_we),
    .cfg_lcurve_addr   (cfg_curve_addr),
    .cfg_lcurve_data   (cfg_lcurve_data),
    .cfg_filter_k      (cfg_filter_k),
    .cfg_update        (cfg_update),
    .sts_idle          (grid_idle),
    .sts_update_done   (grid_update_done)
  );

endmodule
