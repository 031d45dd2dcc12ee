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

  // RESET
  // The reset is registered at the pin, so the top's reset net ends on a few flops and its fanout stays
  // inside the partition. Test mode takes the pin directly, as the top's synchronizers do. The pixel ports'
  // ready and valid flops also take the pin itself, so that they fall one edge before the lane is reset and
  // no pixel is transferred on the edge that resets the logic behind it.
  logic rst_pin_q_n;
  logic local_rst_n;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    rst_pin_q_n <= rst_n;
  end

  assign local_rst_n = test_mode ? rst_n : rst_pin_q_n;
  assign port_rst_n = rst_n;

  // SCAN
  // Chains are stitched after placement, so the outputs are tied off here.
  assign scan_out = '0;

  // CONFIGURATION
  // The configuration is static during a frame, so every field and the values derived from it are registered once here.
  logic [10:0]          width_last;
  logic [10:0]          owned_last;
  logic [10:0]          flush_last;
  logic [9:0]           word_wrap;
  logic [12:0]          height_last;
  logic [8:0]           cell_w;
  logic [8:0]           cell_w_last;
  logic [9:0]           cell_h;
  logic [9:0]           cell_h_last;
  logic [23:0]          recip_w;
  logic [23:0]          recip_h;
  logic [8:0]           blend;
  logic [8:0]           blend_comp;
  logic                 curve_write;
  logic [5:0]           curve_address;
  logic [GAIN_BITS-1:0] curve_data;
  logic                 frame_start;
  logic                 frame_go;
  logic                 frame_discard;

  always_ff @(posedge clk) begin
    width_last <= cfg_width - 11'd1;
    owned_last <= cfg_width - 11'd9;
    flush_last <= cfg_width + 11'd4;
    word_wrap <= cfg_width[10:1] - 10'd2;
    height_last <= cfg_height - 13'd1;
    cell_w <= cfg_cell_w;
    cell_w_last <= cfg_cell_w - 9'd1;
    cell_h <= cfg_cell_h;
    cell_h_last <= cfg_cell_h - 10'd1;
    recip_w <= cfg_recip_w;
    recip_h <= cfg_recip_h;
    blend <= cfg_blend;
    blend_comp <= 9'd256 - cfg_blend;
    curve_address <= cfg_gcurve_addr;
    curve_data <= cfg_gcurve_data;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      curve_write <= 1'b0;
      frame_start <= 1'b0;
      frame_go <= 1'b0;
      frame_discard <= 1'b0;
    end else begin
      curve_write <= cfg_gcurve_we;
      frame_start <= cfg_start;
      frame_go <= cfg_frame_go;
      frame_discard <= cfg_discard;
    end
  end

  // PIPELINE CLOCK
  logic advance;
  logic clk_pipe;

  ltm_clock_gate u_gate_pipe (
    .clk       (clk),
    .enable    (advance | ~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_pipe)
  );

  // INPUT
  logic                  refill_start;
  logic                  refill_done;
  logic                  sweep_start;
  logic                  clear_done;
  logic                  sweep_idle;
  logic                  pipe_empty;
  logic                  step;
  logic [PIXEL_BITS-1:0] step_rgb;
  logic [1:0]            step_x_low;
  logic                  step_mem_read;
  logic                  step_mem_write;
  logic [9:0]            step_word;
  logic                  step_generated;
  logic                  step_line0;
  logic                  step_flush;
  logic                  step_out_valid;
  logic                  step_out_line0;
  logic                  step_first;
  logic                  step_last;
  logic                  step_past8;
  logic                  step_owned;

  ltm_lane_input u_input (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .port_rst_n      (port_rst_n),
    .pix_in_valid    (pix_in_valid),
    .pix_in_ready    (pix_in_ready),
    .pix_in_data     (pix_in_data),
    .pix_in_sof      (pix_in_sof),
    .pix_in_eol      (pix_in_eol),
    .width_last      (width_last),
    .owned_last      (owned_last),
    .flush_last      (flush_last),
    .word_wrap       (word_wrap),
    .height_last     (height_last),
    .frame_start     (frame_start),
    .frame_go        (frame_go),
    .frame_discard   (frame_discard),
    .clear_done      (clear_done),
    .refill_done     (refill_done),
    .sweep_idle      (sweep_idle),
    .pipe_empty      (pipe_empty),
    .refill_start    (refill_start),
    .sweep_start     (sweep_start),
    .advance         (advance),
    .step            (step),
    .step_rgb        (step_rgb),
    .step_x_low      (step_x_low),
    .step_mem_read   (step_mem_read),
    .step_mem_write  (step_mem_write),
    .step_word       (step_word),
    .step_generated  (step_generated),
    .step_line0      (step_line0),
    .step_flush      (step_flush),
    .step_out_valid  (step_out_valid),
    .step_out_line0  (step_out_line0),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_past8      (step_past8),
    .step_owned      (step_owned),
    .sts_idle        (sts_idle),
    .sts_sof_held    (sts_sof_held),
    .sts_swept       (sts_swept),
    .sts_short_line  (sts_short_line),
    .sts_long_line   (sts_long_line),
    .sts_short_frame (sts_short_frame),
    .sts_long_frame  (sts_long_frame)
  );

  // PREFILTER
  logic                  push;
  logic                  push_first;
  logic                  push_past8;
  logic                  push_line0;
  logic                  push_flush;
  logic                  b0_valid;
  logic [11:0]           b0_guide;
  logic [11:0]           b0_luma;
  logic [PIXEL_BITS-1:0] b0_rgb;
  logic                  b0_sof;
  logic                  b0_eol;
  logic                  b0_owned;

  ltm_lane_prefilter u_prefilter (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .step           (step),
    .step_rgb       (step_rgb),
    .step_x_low     (step_x_low),
    .step_mem_read  (step_mem_read),
    .step_mem_write (step_mem_write),
    .step_word      (step_word),
    .step_generated (step_generated),
    .step_line0     (step_line0),
    .step_flush     (step_flush),
    .step_out_valid (step_out_valid),
    .step_out_line0 (step_out_line0),
    .step_first     (step_first),
    .step_last      (step_last),
    .step_past8     (step_past8),
    .step_owned     (step_owned),
    .push           (push),
    .push_first     (push_first),
    .push_past8     (push_past8),
    .push_line0     (push_line0),
    .push_flush     (push_flush),
    .b0_valid       (b0_valid),
    .b0_guide       (b0_guide),
    .b0_luma        (b0_luma),
    .b0_rgb         (b0_rgb),
    .b0_sof         (b0_sof),
    .b0_eol         (b0_eol),
    .b0_owned       (b0_owned)
  );

  // GRID POSITION
  logic                  b1_valid;
  logic                  b1_sof;
  logic                  b1_eol;
  logic                  b1_owned;
  logic [PIXEL_BITS-1:0] b1_rgb;
  logic [11:0]           b1_luma;
  logic [11:0]           b1_guide;
  logic [BIN_BITS-1:0]   b1_bin_low;
  logic [8:0]            b1_frac_z;
  logic [8:0]            b1_frac_z_comp;
  logic [8:0]            b1_frac_x;
  logic [8:0]            b1_frac_x_comp;
  logic [8:0]            b1_frac_y;
  logic [8:0]            b1_frac_y_comp;
  logic [BIN_BITS-1:0]   b1_vertex_bin;
  logic [2:0]            b1_vertex_col;
  logic [ROW_BITS-1:0]   b1_vertex_row;
  logic                  b1_bank;
  logic                  b1_enter;
  logic [COL_BITS-1:0]   b1_next_col;
  logic [ROW_BITS-1:0]   b1_next_row;
  logic                  b1_next_skip;

  ltm_lane_coord u_coord (
    .clk            (clk),
    .clk_pipe       (clk_pipe),
    .rst_n          (local_rst_n),
    .lane_index     (lane_index),
    .cell_w         (cell_w),
    .cell_w_last    (cell_w_last),
    .cell_h         (cell_h),
    .cell_h_last    (cell_h_last),
    .recip_w        (recip_w),
    .recip_h        (recip_h),
    .push           (push),
    .push_first     (push_first),
    .push_past8     (push_past8),
    .push_line0     (push_line0),
    .push_flush     (push_flush),
    .b0_valid       (b0_valid),
    .b0_guide       (b0_guide),
    .b0_luma        (b0_luma),
    .b0_rgb         (b0_rgb),
    .b0_sof         (b0_sof),
    .b0_eol         (b0_eol),
    .b0_owned       (b0_owned),
    .b1_valid       (b1_valid),
    .b1_sof         (b1_sof),
    .b1_eol         (b1_eol),
    .b1_owned       (b1_owned),
    .b1_rgb         (b1_rgb),
    .b1_luma        (b1_luma),
    .b1_guide       (b1_guide),
    .b1_bin_low     (b1_bin_low),
    .b1_frac_z      (b1_frac_z),
    .b1_frac_z_comp (b1_frac_z_comp),
    .b1_frac_x      (b1_frac_x),
    .b1_frac_x_comp (b1_frac_x_comp),
    .b1_frac_y      (b1_frac_y),
    .b1_frac_y_comp (b1_frac_y_comp),
    .b1_vertex_bin  (b1_vertex_bin),
    .b1_vertex_col  (b1_vertex_col),
    .b1_vertex_row  (b1_vertex_row),
    .b1_bank        (b1_bank),
    .b1_enter       (b1_enter),
    .b1_next_col    (b1_next_col),
    .b1_next_row    (b1_next_row),
    .b1_next_skip   (b1_next_skip)
  );

  // SPLAT
  ltm_lane_splat u_splat (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .lane_index    (lane_index),
    .advance       (advance),
    .b1_valid      (b1_valid),
    .b1_owned      (b1_owned),
    .b1_guide      (b1_guide),
    .b1_vertex_col (b1_vertex_col),
    .b1_vertex_row (b1_vertex_row),
    .b1_vertex_bin (b1_vertex_bin),
    .sweep_start   (sweep_start),
    .clear_done    (clear_done),
    .sweep_idle    (sweep_idle),
    .acc_valid     (acc_valid),
    .acc_ready     (acc_ready),
    .acc_col       (acc_col),
    .acc_row       (acc_row),
    .acc_bin       (acc_bin),
    .acc_count     (acc_count),
    .acc_sum       (acc_sum)
  );

  // VERTEX REGISTERS
  logic [3:0][GAIN_BITS-1:0] b2_gain_low;
  logic [3:0][GAIN_BITS-1:0] b2_gain_high;

  ltm_lane_vertex u_vertex (
    .clk              (clk),
    .clk_pipe         (clk_pipe),
    .rst_n            (local_rst_n),
    .scan_en          (scan_en),
    .lane_index       (lane_index),
    .advance          (advance),
    .refill_start     (refill_start),
    .refill_done      (refill_done),
    .refill_req_valid (refill_req_valid),
    .refill_req_col   (refill_req_col),
    .refill_req_row   (refill_req_row),
    .refill_req_slot  (refill_req_slot),
    .refill_rsp_valid (refill_rsp_valid),
    .refill_rsp_slot  (refill_rsp_slot),
    .refill_rsp_data  (refill_rsp_data),
    .b1_valid         (b1_valid),
    .b1_bank          (b1_bank),
    .b1_bin_low       (b1_bin_low),
    .b1_enter         (b1_enter),
    .b1_next_col      (b1_next_col),
    .b1_next_row      (b1_next_row),
    .b1_next_skip     (b1_next_skip),
    .b2_gain_low      (b2_gain_low),
    .b2_gain_high     (b2_gain_high)
  );

  // SLICE
  logic [GAIN_BITS-1:0] b8_local_gain;

  ltm_lane_slice u_slice (
    .clk_pipe       (clk_pipe),
    .rst_n          (local_rst_n),
    .b1_frac_z      (b1_frac_z),
    .b1_frac_z_comp (b1_frac_z_comp),
    .b1_frac_x      (b1_frac_x),
    .b1_frac_x_comp (b1_frac_x_comp),
    .b1_frac_y      (b1_frac_y),
    .b1_frac_y_comp (b1_frac_y_comp),
    .b2_gain_low    (b2_gain_low),
    .b2_gain_high   (b2_gain_high),
    .b8_local_gain  (b8_local_gain)
  );

  // GLOBAL CURVE
  logic [GAIN_BITS-1:0] b8_global_gain;

  ltm_lane_curve u_curve (
    .clk            (clk),
    .clk_pipe       (clk_pipe),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .curve_write    (curve_write),
    .curve_address  (curve_address),
    .curve_data     (curve_data),
    .b1_luma        (b1_luma),
    .b8_global_gain (b8_global_gain)
  );

  // PIXEL FIELDS
  logic                  b12_valid;
  logic                  b12_sof;
  logic                  b12_eol;
  logic [PIXEL_BITS-1:0] b10_rgb;
  logic [4:0]            in_flight;

  ltm_lane_delay #(
    .WIDTH (3),
    .DEPTH (11),
    .RESET (1'b1)
  ) u_flags (
    .clk     (clk_pipe),
    .rst_n   (local_rst_n),
    .data_in  ({b1_valid, b1_sof, b1_eol}),
    .data_out ({b12_valid, b12_sof, b12_eol})
  );

  ltm_lane_delay #(
    .WIDTH (PIXEL_BITS),
    .DEPTH (9)
  ) u_rgb (
    .clk     (clk_pipe),
    .rst_n   (local_rst_n),
    .data_in  (b1_rgb),
    .data_out (b10_rgb)
  );

  // Pixels between the prefilter and the output pins, for the end of the frame.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 5'(push) - 5'(pix_out_valid & pix_out_ready);
    end
  end

  assign pipe_empty = (in_flight == '0);

  // BLEND AND APPLY
  ltm_lane_apply u_apply (
    .clk            (clk),
    .clk_pipe       (clk_pipe),
    .rst_n          (local_rst_n),
    .port_rst_n     (port_rst_n),
    .blend          (blend),
    .blend_comp     (blend_comp),
    .b8_global_gain (b8_global_gain),
    .b8_local_gain  (b8_local_gain),
    .b10_rgb        (b10_rgb),
    .b12_valid      (b12_valid),
    .b12_sof        (b12_sof),
    .b12_eol        (b12_eol),
    .advance        (advance),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (pix_out_ready),
    .pix_out_data   (pix_out_data),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol)
  );

endmodule
