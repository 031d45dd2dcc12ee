// Blend of local and global gain, gain apply and output skid buffer of a stripe lane.
module ltm_lane_apply
  import ltm_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_pipe,
  input  logic                  rst_n,
  input  logic                  port_rst_n,     // one edge ahead of rst_n

  input  logic [8:0]            blend,
  input  logic [8:0]            blend_comp,

  // PIPELINE
  input  logic [GAIN_BITS-1:0]  b8_global_gain,
  input  logic [GAIN_BITS-1:0]  b8_local_gain,
  input  logic [PIXEL_BITS-1:0] b10_rgb,
  input  logic                  b12_valid,
  input  logic                  b12_sof,
  input  logic                  b12_eol,
  output logic                  advance,

  // PIXEL OUTPUT
  output logic                  pix_out_valid,
  input  logic                  pix_out_ready,
  output logic [PIXEL_BITS-1:0] pix_out_data,
  output logic                  pix_out_sof,
  output logic                  pix_out_eol
);

  // BLEND
  logic [GAIN_BITS-1:0] b10_gain;

  ltm_lane_lerp u_lerp_blend (
    .clk         (clk_pipe),
    .low         (b8_global_gain),
    .high        (b8_local_gain),
    .weight_low  (blend_comp),
    .weight_high (blend),
    .result      (b10_gain)
  );

  // APPLY
  // The product is kept in carry-save form for one stage and completed, rounded and saturated in the next.
  localparam int PRODUCT_BITS = 12 + GAIN_BITS;

  logic [2:0][PRODUCT_BITS-1:0] product_sum;
  logic [2:0][PRODUCT_BITS-1:0] product_carry;
  logic [2:0][PRODUCT_BITS-1:0] b11_sum;
  logic [2:0][PRODUCT_BITS-1:0] b11_carry;
  logic [PIXEL_BITS-1:0]        result;
  logic [PIXEL_BITS-1:0]        b12_result;

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic [12:0][PRODUCT_BITS-1:0] partial;

    always_comb begin
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        partial[bit_index] = b10_rgb[channel*12 + bit_index] ? PRODUCT_BITS'(b10_gain) << bit_index : '0;
      end
      partial[12] = PRODUCT_BITS'(2048);
    end

    ltm_lane_compress #(
      .ROWS  (13),
      .WIDTH (PRODUCT_BITS)
    ) u_compress (
      .rows  (partial),
      .sum   (product_sum[channel]),
      .carry (product_carry[channel])
    );
  end

  always_ff @(posedge clk_pipe) begin
    b11_sum <= product_sum;
    b11_carry <= product_carry;
  end

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [GAIN_BITS-1:0] scaled;
      scaled = GAIN_BITS'((b11_sum[channel] + b11_carry[channel]) >> 12);
      result[channel*12 +: 12] = (scaled[GAIN_BITS-1:12] != '0) ? 12'hfff : scaled[11:0];
    end
  end

  always_ff @(posedge clk_pipe) begin
    b12_result <= result;
  end

  // OUTPUT SKID BUFFER
  // Advance comes from a flop, so two entries are needed to take the pixel already in flight.
  logic                  push;
  logic                  pop;
  logic                  spare_valid;
  logic [PIXEL_BITS-1:0] spare_data;
  logic                  spare_sof;
  logic                  spare_eol;
  logic                  out_valid_next;
  logic                  spare_valid_next;

  assign push = advance & b12_valid;
  assign pop = pix_out_valid & pix_out_ready;

  always_comb begin
    out_valid_next = pix_out_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      out_valid_next = spare_valid | push;
      spare_valid_next = spare_valid & push;
    end else if (!pix_out_valid) begin
      out_valid_next = push;
    end else if (push) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      advance <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      advance <= ~spare_valid_next;
    end
  end

  // Valid falls one edge before the lane takes its reset, so that no pixel is given on that edge.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      pix_out_valid <= 1'b0;
    end else begin
      pix_out_valid <= out_valid_next;
    end
  end

  // The flags are reset so that no output control line is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_sof <= 1'b0;
      pix_out_eol <= 1'b0;
    end else if ((pop | ~pix_out_valid) & spare_valid) begin
      pix_out_sof <= spare_sof;
      pix_out_eol <= spare_eol;
    end else if ((pop | ~pix_out_valid) & push) begin
      pix_out_sof <= b12_sof;
      pix_out_eol <= b12_eol;
    end
  end

  always_ff @(posedge clk) begin
    if ((pop | ~pix_out_valid) & spare_valid) begin
      pix_out_data <= spare_data;
    end else if ((pop | ~pix_out_valid) & push) begin
      pix_out_data <= b12_result;
    end
    if (push & ~((pop | ~pix_out_valid) & ~spare_valid)) begin
      spare_data <= b12_result;
      spare_sof <= b12_sof;
      spare_eol <= b12_eol;
    end
  end

endmodule
