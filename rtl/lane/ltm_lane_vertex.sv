// Vertex gain registers of the current and next cell, their refill requests and the bin select.
module ltm_lane_vertex
  import ltm_pkg::*;
(
  input  logic                            clk,
  input  logic                            clk_pipe,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [1:0]                      lane_index,
  input  logic                            advance,

  // REFILL
  input  logic                            refill_start,
  output logic                            refill_done,
  output logic                            refill_req_valid,
  output logic [COL_BITS-1:0]             refill_req_col,
  output logic [ROW_BITS-1:0]             refill_req_row,
  output logic [2:0]                      refill_req_slot,
  input  logic                            refill_rsp_valid,
  input  logic [2:0]                      refill_rsp_slot,
  input  logic [COLUMN_BITS-1:0]          refill_rsp_data,

  // STAGE B1
  input  logic                            b1_valid,
  input  logic                            b1_bank,
  input  logic [BIN_BITS-1:0]             b1_bin_low,
  input  logic                            b1_enter,
  input  logic [COL_BITS-1:0]             b1_next_col,
  input  logic [ROW_BITS-1:0]             b1_next_row,
  input  logic                            b1_next_skip,

  // STAGE B2, VERTICES (x, y), (x+1, y), (x, y+1), (x+1, y+1)
  output logic [3:0][GAIN_BITS-1:0]       b2_gain_low,
  output logic [3:0][GAIN_BITS-1:0]       b2_gain_high
);

  // SLOTS
  logic [COLUMN_BITS-1:0] slot [8];

  for (genvar index = 0; index < 8; index++) begin : g_slot
    logic clk_slot;
    logic enable_slot;
    assign enable_slot = (refill_rsp_valid & (refill_rsp_slot == index)) | ~rst_n;

    ltm_clock_gate u_gate_slot (
      .clk       (clk),
      .enable    (enable_slot),
      .scan_en   (scan_en),
      .gated_clk (clk_slot)
    );

    logic [COLUMN_BITS-1:0] gains;

    always_ff @(posedge clk_slot) begin
      gains <= refill_rsp_data;
    end

    assign slot[index] = gains;
  end

  // BIN SELECT
  logic [3:0][GAIN_BITS-1:0] gain_low;
  logic [3:0][GAIN_BITS-1:0] gain_high;

  always_comb begin
    gain_low = '0;
    gain_high = '0;
    for (int vertex = 0; vertex < 4; vertex++) begin
      for (int bin = 0; bin < LUMA_BINS; bin++) begin
        if (b1_bin_low == BIN_BITS'(bin)) begin
          gain_low[vertex] = slot[{b1_bank, 2'(vertex)}][bin*GAIN_BITS +: GAIN_BITS];
        end
        if (b1_bin_low == BIN_BITS'(bin - 1)) begin
          gain_high[vertex] = slot[{b1_bank, 2'(vertex)}][bin*GAIN_BITS +: GAIN_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk_pipe) begin
    b2_gain_low <= gain_low;
    b2_gain_high <= gain_high;
  end

  // REQUESTS
  // Lane s waits 4s cycles after entering a cell, so the four lanes, which cross cell edges together, never contend.
  logic                busy;
  logic                waiting;
  logic [3:0]          wait_count;
  logic [2:0]          index;
  logic [2:0]          index_last;
  logic                starting;
  logic [COL_BITS-1:0] base_col;
  logic [ROW_BITS-1:0] base_row;
  logic                base_bank;
  logic                launch;
  logic                issue;

  assign launch = advance & b1_valid & b1_enter & ~b1_next_skip;
  assign issue = busy & ~waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      starting <= 1'b0;
    end else begin
      if (refill_start | launch) begin
        busy <= 1'b1;
        waiting <= (lane_index != 2'd0);
        starting <= refill_start;
      end else if (waiting) begin
        waiting <= (wait_count != 4'd1);
      end else if (issue & (index == index_last)) begin
        busy <= 1'b0;
        starting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_start | launch) begin
      wait_count <= {lane_index, 2'b00};
      index <= '0;
      index_last <= refill_start ? 3'd7 : 3'd3;
      base_col <= refill_start ? COL_BITS'({lane_index, 2'b00}) : b1_next_col;
      base_row <= refill_start ? '0 : b1_next_row;
      base_bank <= refill_start ? 1'b0 : ~b1_bank;
    end else if (waiting) begin
      wait_count <= wait_count - 4'd1;
    end else if (issue) begin
      index <= index + 3'd1;
    end
  end

  // The start refill loads two cells, the second one column further into the other bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_req_valid <= 1'b0;
      refill_done <= 1'b0;
    end else begin
      refill_req_valid <= issue;
      refill_done <= issue & starting & (index == index_last);
    end
  end

  always_ff @(posedge clk) begin
    refill_req_col <= base_col + COL_BITS'(index[2]) + COL_BITS'(index[0]);
    refill_req_row <= base_row + ROW_BITS'(index[1]);
    refill_req_slot <= {base_bank ^ index[2], index[1:0]};
  end

endmodule
