// APB register block on pclk, with the pclk side of the commit and status handshakes.
module ltm_top_apb
  import ltm_pkg::*;
(
  input  logic                            pclk,
  input  logic                            apb_rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic                            clk_rst_n,         // clk domain, synchronized here

  // APB
  input  logic [11:0]                     apb_paddr,
  input  logic                            apb_psel,
  input  logic                            apb_penable,
  input  logic                            apb_pwrite,
  input  logic [31:0]                     apb_pwdata,
  input  logic [3:0]                      apb_pstrb,
  output logic [31:0]                     apb_prdata,
  output logic                            apb_pready,
  output logic                            apb_pslverr,

  // COMMIT HANDSHAKE
  output logic                            commit_request,
  input  logic                            commit_ack,        // clk domain
  output logic [7:0][23:0]               geometry,          // WIDTH to FILTER_K, zero above each width
  output logic [CURVE_POINTS-1:0][15:0]   local_curve,
  output logic [CURVE_POINTS-1:0][15:0]   global_curve,

  // STATUS HANDSHAKE
  input  logic                            status_request,    // clk domain
  output logic                            status_ack,
  input  logic [18:0]                     status_data        // clk domain, held while status_request
);

  localparam int GEOMETRY_REGS = 8;
  localparam int FLAG_BITS = 17;
  localparam logic [31:0] ID_VALUE = 32'h4C544D00 | 32'(LUMA_BINS);
  // Register 0 (WIDTH) is the rightmost field.
  localparam logic [5*GEOMETRY_REGS-1:0] GEOMETRY_WIDTHS = {
    5'd9, 5'd9, 5'd24, 5'd24, 5'd10, 5'd9, 5'd13, 5'd11
  };
  localparam logic [24*GEOMETRY_REGS-1:0] GEOMETRY_RESETS = {
    24'd64, 24'd128, 24'd34952, 24'd34952, 24'd480, 24'd480, 24'd4320, 24'd1936
  };

  // HELD-REGISTER RESET
  // The held registers reset one pclk cycle after the request flop, so the clk side never copies a register
  // that is changing.
  logic register_rst_delay_n;
  logic register_rst_n;

  always_ff @(posedge pclk) begin
    register_rst_delay_n <= apb_rst_n;
  end

  assign register_rst_n = test_mode ? apb_rst_n : register_rst_delay_n;

  // SYNCHRONIZERS
  logic clk_rst_sync_n;
  logic commit_ack_sync;
  logic status_request_sync;
  logic clk_in_reset;

  ltm_sync #(.WIDTH(1)) u_clk_reset_sync (
    .clk      (pclk),
    .async_in (clk_rst_n),
    .sync_out (clk_rst_sync_n)
  );

  ltm_sync #(.WIDTH(1)) u_commit_ack_sync (
    .clk      (pclk),
    .async_in (commit_ack),
    .sync_out (commit_ack_sync)
  );

  ltm_sync #(.WIDTH(1)) u_status_request_sync (
    .clk      (pclk),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  assign clk_in_reset = !clk_rst_sync_n;

  // DECODE
  logic [9:0] word;
  logic       is_id;
  logic       is_ctrl;
  logic       is_status;
  logic       is_flags;
  logic       is_geometry;
  logic       is_local_curve;
  logic       is_global_curve;
  logic       mapped;
  logic [2:0] geometry_index;
  logic [5:0] curve_index;

  assign word = apb_paddr[11:2];
  assign is_id = word == 10'd0;
  assign is_ctrl = word == 10'd1;
  assign is_status = word == 10'd2;
  assign is_flags = word == 10'd3;
  assign is_geometry = word >= 10'd4 && word <= 10'd11;
  assign is_local_curve = word[9:6] == 4'd1;
  assign is_global_curve = word[9:6] == 4'd2;
  assign mapped = is_id || is_ctrl || is_status || is_flags || is_geometry || is_local_curve || is_global_curve;
  assign geometry_index = 3'(word - 10'd4);
  assign curve_index = word[5:0];

  // COMMIT CHECK
  logic [10:0] width;
  logic [12:0] height;
  logic [8:0]  cell_w;
  logic [9:0]  cell_h;
  logic [8:0]  blend;
  logic [8:0]  filter_k;
  logic [11:0] cell_span;
  logic [18:0] cell_area;
  logic [13:0] nine_cells;
  logic        check_ok;

  assign width = geometry[0][10:0];
  assign height = geometry[1][12:0];
  assign cell_w = geometry[2][8:0];
  assign cell_h = geometry[3][9:0];
  assign blend = geometry[6][8:0];
  assign filter_k = geometry[7][8:0];
  assign cell_span = {1'b0, cell_w, 2'b00} + 12'd16;
  assign cell_area = 19'(cell_w) * 19'(cell_h);
  assign nine_cells = 14'(cell_h) * 14'd9;

  assign check_ok = (12'(width) == cell_span)
                    && (12'(cell_w) >= 12'(16 * LUMA_BINS))
                    && (cell_span <= 12'd1936)
                    && (cell_h >= 10'd2)
                    && (cell_area <= 19'd262143)
                    && (height >= 13'd2)
                    && (14'(height) <= nine_cells)
                    && (height <= 13'd4320)
                    && (blend <= 9'd256)
                    && (filter_k <= 9'd256);

  // READ DATA
  logic                 pending;
  logic [FLAG_BITS-1:0] flags;
  logic                 frame_in_progress;
  logic                 engine_ready;
  logic [31:0]          read_value;

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end else if (is_status) begin
      read_value = {29'd0, engine_ready, frame_in_progress, pending};
    end else if (is_flags) begin
      read_value = 32'(flags);
    end else if (is_geometry) begin
      read_value = 32'(geometry[geometry_index]);
    end else if (is_local_curve) begin
      read_value = 32'(local_curve[curve_index]);
    end else if (is_global_curve) begin
      read_value = 32'(global_curve[curve_index]);
    end
  end

  // RESPONSE
  // Data and error are taken in the setup phase and held for the access phase, so nothing reaches the
  // outputs from the APB inputs in the same cycle. An access that waits out the reset is taken again in
  // each waiting cycle, so it completes with the values from after the reset.
  logic commit_bit;
  logic capture;
  logic write_refused;
  logic transfer_error;
  logic write_ok;

  assign commit_bit = apb_pstrb[0] && apb_pwdata[0];
  assign write_refused = is_id || is_status || pending || (is_ctrl && commit_bit && (!check_ok || clk_in_reset));
  assign transfer_error = !mapped || (apb_pwrite && write_refused);
  assign capture = apb_psel && (!apb_penable || !apb_pready);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      write_ok <= 1'b0;
    end else if (capture) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= transfer_error;
      write_ok <= apb_pwrite && !transfer_error;
    end else begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      write_ok <= 1'b0;
    end
  end

  // No transfer completes while either the request flop or the held registers are in reset. In test mode
  // only the held-register reset flop drives pready, because the bypassed reset would otherwise make a
  // path from presetn to the port, which the shift period cannot time.
  assign apb_pready = register_rst_delay_n && (apb_rst_n || test_mode);

  // WRITE STROBES
  logic       write_enable;
  logic [2:0] byte_write;

  assign write_enable = apb_psel && apb_penable && apb_pready && write_ok;
  assign byte_write = write_enable ? apb_pstrb[2:0] : 3'd0;

  // GEOMETRY REGISTERS
  for (genvar g = 0; g < GEOMETRY_REGS; g++) begin : g_geometry
    localparam int BITS = int'(GEOMETRY_WIDTHS[5*g +: 5]);

    logic [BITS-1:0] write_data;
    logic            selected;

    assign write_data = register_rst_n ? apb_pwdata[BITS-1:0] : GEOMETRY_RESETS[24*g +: BITS];
    assign selected = is_geometry && geometry_index == 3'(g);

    for (genvar k = 0; k < 3; k++) begin : g_byte
      localparam int LOW = 8 * k;
      localparam int REMAINING = BITS - LOW;
      localparam int USED = REMAINING > 8 ? 8 : (REMAINING > 0 ? REMAINING : 0);

      if (USED > 0) begin : g_used
        ltm_top_gated_reg #(.WIDTH(USED)) u_reg (
          .clk     (pclk),
          .scan_en (scan_en),
          .load    ((selected && byte_write[k]) || !register_rst_n),
          .d       (write_data[LOW +: USED]),
          .q       (geometry[g][LOW +: USED])
        );
      end

      if (USED < 8) begin : g_unused
        assign geometry[g][LOW + USED +: 8 - USED] = '0;
      end
    end
  end

  // CURVE REGISTERS
  // All curve entries reset to unity gain, so one reset-or-write bus feeds every entry. The bus is
  // inverted once here for the complemented registers.
  logic [15:0] curve_write_data;
  logic [15:0] curve_write_inverted;

  assign curve_write_data = register_rst_n ? apb_pwdata[15:0] : 16'(GAIN_ONE);
  assign curve_write_inverted = ~curve_write_data;

  for (genvar i = 0; i < CURVE_POINTS; i++) begin : g_curve
    logic local_selected;
    logic global_selected;

    assign local_selected = is_local_curve && curve_index == 6'(i);
    assign global_selected = is_global_curve && curve_index == 6'(i);

    for (genvar k = 0; k < 2; k++) begin : g_byte
      ltm_top_gated_reg #(.WIDTH(8), .COMPLEMENT(1'b1)) u_local (
        .clk     (pclk),
        .scan_en (scan_en),
        .load    ((local_selected && byte_write[k]) || !register_rst_n),
        .d       (curve_write_inverted[8*k +: 8]),
        .q       (local_curve[i][8*k +: 8])
      );

      ltm_top_gated_reg #(.WIDTH(8), .COMPLEMENT(1'b1)) u_global (
        .clk     (pclk),
        .scan_en (scan_en),
        .load    ((global_selected && byte_write[k]) || !register_rst_n),
        .d       (curve_write_inverted[8*k +: 8]),
        .q       (global_curve[i][8*k +: 8])
      );
    end
  end

  // COMMIT REQUEST
  // A clk-domain reset cancels the request, so a reset of either side alone leaves no transfer half done.
  logic commit_write;

  assign commit_write = write_enable && is_ctrl && commit_bit;
  assign pending = commit_request || commit_ack_sync;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n || clk_in_reset) begin
      commit_request <= 1'b0;
    end else if (commit_write) begin
      commit_request <= 1'b1;
    end else if (commit_ack_sync) begin
      commit_request <= 1'b0;
    end
  end

  // STATUS AND FLAGS
  logic                 status_load;
  logic [FLAG_BITS-1:0] flag_clear;
  logic [FLAG_BITS-1:0] flag_set;

  assign status_load = status_request_sync && !status_ack;
  assign flag_set = status_load ? status_data[FLAG_BITS-1:0] : '0;

  always_comb begin
    flag_clear = '0;
    if (is_flags) begin
      flag_clear[7:0] = byte_write[0] ? apb_pwdata[7:0] : 8'd0;
      flag_clear[15:8] = byte_write[1] ? apb_pwdata[15:8] : 8'd0;
      flag_clear[16] = byte_write[2] && apb_pwdata[16];
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  // The clk side holds its request and snapshot through a clk reset, so the handshake and the flag events
  // go on while the clk domain is in reset, and no event in flight waits for the reset to end. The first
  // snapshot loaded after a clk reset may have been taken before it, so the engine state is taken only from
  // the next one.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      status_ack <= 1'b0;
    end else if (status_load) begin
      status_ack <= 1'b1;
    end else if (!status_request_sync) begin
      status_ack <= 1'b0;
    end
  end

  logic status_fresh;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n || clk_in_reset) begin
      status_fresh <= 1'b0;
      frame_in_progress <= 1'b0;
      engine_ready <= 1'b0;
    end else if (status_load) begin
      status_fresh <= 1'b1;
      if (status_fresh) begin
        frame_in_progress <= status_data[FLAG_BITS];
        engine_ready <= status_data[FLAG_BITS+1];
      end
    end
  end

endmodule
