// Eviction input of one lane, with a port slot and a head entry that carries its grid word index.
module ltm_grid_ingress
  import ltm_pkg::*;
#(
  parameter int INDEX_BITS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   accept,
  input  logic                   acc_valid,
  output logic                   acc_ready,
  input  logic [COL_BITS-1:0]    acc_col,
  input  logic [ROW_BITS-1:0]    acc_row,
  input  logic [BIN_BITS-1:0]    acc_bin,
  input  logic [COUNT_BITS-1:0]  acc_count,
  input  logic [SUM_BITS-1:0]    acc_sum,
  output logic                   head_valid,
  output logic [INDEX_BITS-1:0]  head_index,
  output logic [COUNT_BITS-1:0]  head_count,
  output logic [SUM_BITS-1:0]    head_sum,
  input  logic                   head_taken,
  output logic                   busy
);

  logic                   slot_valid;
  logic [COL_BITS-1:0]    slot_col;
  logic [ROW_BITS-1:0]    slot_row;
  logic [BIN_BITS-1:0]    slot_bin;
  logic [COUNT_BITS-1:0]  slot_count;
  logic [SUM_BITS-1:0]    slot_sum;
  logic                   ready;
  logic                   ready_n;               // port copy, inverted
  logic                   ready_next;
  logic                   take;
  logic                   move;
  logic                   slot_valid_next;
  logic [7:0]             slot_vertex;
  logic [INDEX_BITS-1:0]  slot_index;

  assign take = acc_valid && ready;
  assign move = slot_valid && (!head_valid || head_taken);
  assign slot_valid_next = slot_valid ? !move : take;
  assign ready_next = accept && !slot_valid_next;

  // Word n = (col * GRID_ROWS + row) * LUMA_BINS + bin, so the macro is n[11:8]
  assign slot_vertex = 8'(slot_col) * 8'(GRID_ROWS) + 8'(slot_row);
  assign slot_index = INDEX_BITS'(slot_vertex) * INDEX_BITS'(LUMA_BINS) + INDEX_BITS'(slot_bin);

  // PORT SLOT
  // Ready is taken from a flop, so the slot accepts only while it is empty. The port is driven
  // by a flop of its own that can be placed by the pin. It holds the inverse, because the scan
  // flop has only a QN output and an inverter would not fit in the port budget.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      ready <= 1'b0;
      ready_n <= 1'b1;
    end else begin
      slot_valid <= slot_valid_next;
      ready <= ready_next;
      ready_n <= !ready_next;
    end
  end

  assign acc_ready = !ready_n;

  always_ff @(posedge clk) begin
    if (take) begin
      slot_col <= acc_col;
      slot_row <= acc_row;
      slot_bin <= acc_bin;
      slot_count <= acc_count;
      slot_sum <= acc_sum;
    end
  end

  // HEAD ENTRY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (move) begin
      head_valid <= 1'b1;
    end else if (head_taken) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      head_index <= slot_index;
      head_count <= slot_count;
      head_sum <= slot_sum;
    end
  end

  assign busy = slot_valid || head_valid;

endmodule
