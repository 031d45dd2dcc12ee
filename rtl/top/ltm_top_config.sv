// Active configuration on clk: commit copy from the APB registers and the curve broadcast.
module ltm_top_config
  import ltm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           apb_rst_n,          // pclk domain, synchronized here

  // COMMIT HANDSHAKE
  input  logic                           commit_request,     // pclk domain
  output logic                           commit_ack,
  input  logic [7:0][23:0]               geometry_held,      // pclk domain, held while commit_request
  input  logic [CURVE_POINTS-1:0][15:0]  local_curve_held,
  input  logic [CURVE_POINTS-1:0][15:0]  global_curve_held,

  // SEQUENCER
  input  logic                           copy_allowed,
  output logic                           copy_wanted,
  output logic                           broadcast_busy,

  // ACTIVE CONFIGURATION
  output logic [10:0]                    cfg_width,
  output logic [12:0]                    cfg_height,
  output logic [8:0]                     cfg_cell_w,
  output logic [9:0]                     cfg_cell_h,
  output logic [23:0]                    cfg_recip_w,
  output logic [23:0]                    cfg_recip_h,
  output logic [8:0]                     cfg_blend,
  output logic [8:0]                     cfg_filter_k,

  // CURVE BROADCAST
  output logic                           cfg_curve_we,
  output logic [5:0]                     cfg_curve_addr,
  output logic [GAIN_BITS-1:0]           cfg_gcurve_data,
  output logic [GAIN_BITS-1:0]           cfg_lcurve_data
);

  localparam int GEOMETRY_BITS = 11 + 13 + 9 + 10 + 24 + 24 + 9 + 9;
  localparam logic [GEOMETRY_BITS-1:0] GEOMETRY_RESET = {
    11'd1936, 13'd4320, 9'd480, 10'd480, 24'd34952, 24'd34952, 9'd128, 9'd64
  };

  // SYNCHRONIZERS
  logic request_sync;
  logic apb_rst_sync_n;
  logic apb_in_reset;

  ltm_sync #(.WIDTH(1)) u_commit_request_sync (
    .clk      (clk),
    .async_in (commit_request),
    .sync_out (request_sync)
  );

  ltm_sync #(.WIDTH(1)) u_apb_reset_sync (
    .clk      (clk),
    .async_in (apb_rst_n),
    .sync_out (apb_rst_sync_n)
  );

  assign apb_in_reset = !apb_rst_sync_n;

  // HANDSHAKE STATE
  typedef enum logic [1:0] {
    IDLE,
    BROADCAST,
    ACKNOWLEDGE
  } state_t;

  state_t     state;
  state_t     next_state;
  logic       copy;
  logic       acknowledge_after;
  logic [5:0] point;

  assign copy = state == IDLE && request_sync && !apb_in_reset && copy_allowed;
  assign copy_wanted = (state == IDLE && request_sync && !apb_in_reset) || state == BROADCAST;
  assign broadcast_busy = state == BROADCAST;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (copy) begin
          next_state = BROADCAST;
        end
      end
      BROADCAST: begin
        if (point == 6'(CURVE_POINTS - 1) && acknowledge_after) begin
          next_state = ACKNOWLEDGE;
        end else if (point == 6'(CURVE_POINTS - 1)) begin
          next_state = IDLE;
        end
      end
      default: begin
        if (!request_sync || apb_in_reset) begin
          next_state = IDLE;
        end
      end
    endcase
  end

  // The defaults are broadcast once after reset, without an acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BROADCAST;
      acknowledge_after <= 1'b0;
      point <= '0;
      commit_ack <= 1'b0;
    end else begin
      state <= next_state;
      commit_ack <= next_state == ACKNOWLEDGE;
      if (copy) begin
        acknowledge_after <= 1'b1;
      end else if (next_state == IDLE) begin
        acknowledge_after <= 1'b0;
      end
      if (state == BROADCAST) begin
        point <= point + 6'd1;
      end
    end
  end

  // ACTIVE GEOMETRY
  logic [GEOMETRY_BITS-1:0] geometry_source;
  logic [GEOMETRY_BITS-1:0] geometry_active;

  assign geometry_source = rst_n ? {
    geometry_held[0][10:0], geometry_held[1][12:0], geometry_held[2][8:0], geometry_held[3][9:0],
    geometry_held[4][23:0], geometry_held[5][23:0], geometry_held[6][8:0], geometry_held[7][8:0]
  } : GEOMETRY_RESET;

  ltm_top_gated_reg #(.WIDTH(GEOMETRY_BITS)) u_geometry (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (copy || !rst_n),
    .d       (geometry_source),
    .q       (geometry_active)
  );

  assign {cfg_width, cfg_height, cfg_cell_w, cfg_cell_h, cfg_recip_w, cfg_recip_h, cfg_blend, cfg_filter_k} = geometry_active;

  // ACTIVE CURVES
  // The curve copies have no reset. The broadcast after reset sends unity gain instead, and a commit loads
  // every entry before it is read. The copies are read out complemented.
  logic [CURVE_POINTS-1:0][15:0] local_inverted;
  logic [CURVE_POINTS-1:0][15:0] global_inverted;

  for (genvar i = 0; i < CURVE_POINTS; i++) begin : g_point
    ltm_top_gated_reg #(.WIDTH(32), .COMPLEMENT(1'b1)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (copy),
      .d       ({local_curve_held[i], global_curve_held[i]}),
      .q       ({local_inverted[i], global_inverted[i]})
    );
  end

  // BROADCAST BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_curve_we <= 1'b0;
    end else begin
      cfg_curve_we <= state == BROADCAST;
    end
  end

  always_ff @(posedge clk) begin
    cfg_curve_addr <= point;
    cfg_gcurve_data <= acknowledge_after ? ~global_inverted[point] : 16'(GAIN_ONE);
    cfg_lcurve_data <= acknowledge_after ? ~local_inverted[point] : 16'(GAIN_ONE);
  end

endmodule
