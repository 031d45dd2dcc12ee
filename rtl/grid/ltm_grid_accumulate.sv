// Read-modify-write of lane evictions into the grid words, one update every two cycles.
module ltm_grid_accumulate
  import ltm_pkg::*;
#(
  parameter int INDEX_BITS = 12,
  parameter int WORD_BITS = GRID_SUM_BITS + GRID_COUNT_BITS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  enable,
  input  logic                                  read_slot,
  input  logic [LANES-1:0]                      head_valid,
  input  logic [LANES-1:0][INDEX_BITS-1:0]      head_index,
  input  logic [LANES-1:0][COUNT_BITS-1:0]      head_count,
  input  logic [LANES-1:0][SUM_BITS-1:0]        head_sum,
  output logic [LANES-1:0]                      head_taken,
  output logic                                  request_valid,
  output logic                                  request_write,
  output logic [INDEX_BITS-1:0]                 request_index,
  output logic [WORD_BITS-1:0]                  request_data,
  input  logic [WORD_BITS-1:0]                  read_word,
  output logic                                  busy
);

  // STAGES
  logic [2:0]                  stage_valid;
  logic [2:0][INDEX_BITS-1:0]  stage_index;
  logic [2:0][COUNT_BITS-1:0]  stage_count;
  logic [2:0][SUM_BITS-1:0]    stage_sum;
  logic                        forward;           // operand comes from the last write
  logic                        last_valid;
  logic [INDEX_BITS-1:0]       last_index;
  logic [WORD_BITS-1:0]        last_data;

  // ROUND ROBIN
  logic [1:0]                  priority_lane;
  logic [1:0]                  granted_lane;
  logic                        grant;
  logic [1:0]                  candidate;

  always_comb begin
    grant = 1'b0;
    granted_lane = priority_lane;
    for (int offset = 0; offset < LANES; offset++) begin
      candidate = priority_lane + 2'(offset);
      if (!grant && head_valid[candidate]) begin
        grant = 1'b1;
        granted_lane = candidate;
      end
    end
    grant = grant && enable && read_slot;
  end

  always_comb begin
    head_taken = '0;
    head_taken[granted_lane] = grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_lane <= '0;
    end else if (grant) begin
      priority_lane <= granted_lane + 2'd1;
    end
  end

  // PIPELINE
  // Stage 0 holds the read in the macro, stage 1 the read data, stage 2 the sum and the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], grant};
    end
  end

  always_ff @(posedge clk) begin
    stage_index[0] <= head_index[granted_lane];
    stage_count[0] <= head_count[granted_lane];
    stage_sum[0] <= head_sum[granted_lane];
    stage_index[2:1] <= stage_index[1:0];
    stage_count[2:1] <= stage_count[1:0];
    stage_sum[2:1] <= stage_sum[1:0];
  end

  // FORWARDING
  // Updates are two cycles apart, so the only write that a read can miss is the one issued just
  // after it. That write is still the last one when the late read reaches the adder.
  always_ff @(posedge clk) begin
    forward <= last_valid && (stage_index[1] == last_index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (!enable) begin
      last_valid <= 1'b0;
    end else if (stage_valid[2]) begin
      last_valid <= 1'b1;
    end
  end

  // The last write is kept here rather than taken from the macro data bus, whose fanout
  // would sit in front of the adder.
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      last_index <= stage_index[2];
      last_data <= request_data;
    end
  end

  // ADD
  // Both operands are added and the result is selected afterwards, because the forward flag
  // reaches all 60 selects through a long buffer tree.
  logic [GRID_COUNT_BITS-1:0] read_count;
  logic [GRID_SUM_BITS-1:0]   read_sum;
  logic [GRID_COUNT_BITS-1:0] last_count;
  logic [GRID_SUM_BITS-1:0]   last_sum;

  assign read_count = read_word[GRID_COUNT_BITS-1:0] + GRID_COUNT_BITS'(stage_count[2]);
  assign read_sum = read_word[WORD_BITS-1:GRID_COUNT_BITS] + GRID_SUM_BITS'(stage_sum[2]);
  assign last_count = last_data[GRID_COUNT_BITS-1:0] + GRID_COUNT_BITS'(stage_count[2]);
  assign last_sum = last_data[WORD_BITS-1:GRID_COUNT_BITS] + GRID_SUM_BITS'(stage_sum[2]);

  // MEMORY REQUEST
  // Reads leave in read slots and writes three cycles later, so the two never meet.
  assign request_valid = grant || stage_valid[2];
  assign request_write = stage_valid[2];
  assign request_index = stage_valid[2] ? stage_index[2] : head_index[granted_lane];
  assign request_data = forward ? {last_sum, last_count} : {read_sum, read_count};

  assign busy = |stage_valid;

endmodule
