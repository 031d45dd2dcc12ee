// Pipelined division of the blurred sum by the blurred count, giving the local mean.
module ltm_grid_divide
  import ltm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        active,
  input  logic                        in_valid,
  input  logic [GRID_COUNT_BITS-1:0]  in_count,
  input  logic [GRID_SUM_BITS-1:0]    in_sum,
  output logic                        out_valid,
  output logic [11:0]                 mean
);

  localparam int STEPS = 12;

  // EMPTY VERTICES
  // A zero count is replaced by a count of one and a sum equal to the bin centre, so the
  // steps below need no special case.
  logic [BIN_BITS-1:0]        bin;
  logic [11:0]                centre;
  logic                       prep_valid;
  logic [GRID_COUNT_BITS-1:0] prep_count;
  logic [GRID_SUM_BITS-1:0]   prep_sum;

  always_comb begin
    centre = '0;
    for (int z = 0; z < LUMA_BINS; z++) begin
      if (bin == BIN_BITS'(z)) begin
        centre = 12'((z * 4095 + (LUMA_BINS - 1) / 2) / (LUMA_BINS - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      bin <= '0;
    end else if (in_valid) begin
      bin <= (bin == BIN_BITS'(LUMA_BINS - 1)) ? '0 : bin + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
    end else begin
      prep_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_count == '0) begin
      prep_count <= GRID_COUNT_BITS'(1);
      prep_sum <= GRID_SUM_BITS'(centre);
    end else begin
      prep_count <= in_count;
      prep_sum <= in_sum;
    end
  end

  // RESTORING STEPS
  // Step s finds quotient bit 11 - s. The remainder stays below count << (12 - s), so only
  // 25 bits of it take part in each subtraction.
  logic [STEPS-1:0]        step_valid;
  logic [GRID_SUM_BITS-1:0]   step_remainder [STEPS];
  logic [GRID_COUNT_BITS-1:0] step_count [STEPS];
  logic [11:0]             step_quotient [STEPS];
  logic [STEPS-1:0]        step_saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[STEPS-2:0], prep_valid};
    end
  end

  for (genvar s = 0; s < STEPS; s++) begin : g_step
    localparam int K = STEPS - 1 - s;

    logic [GRID_SUM_BITS-1:0]   remainder;
    logic [GRID_COUNT_BITS-1:0] count;
    logic [11:0]                quotient;
    logic                       saturated;
    logic [24:0]                high;
    // Bit 24 of a difference that is kept is always zero.
    // verilator lint_off UNUSEDSIGNAL
    logic [25:0]                difference;
    // verilator lint_on UNUSEDSIGNAL
    logic [23:0]                reduced;

    if (s == 0) begin : g_first
      assign remainder = prep_sum;
      assign count = prep_count;
      assign quotient = '0;
      assign saturated = prep_sum[GRID_SUM_BITS-1:12] >= prep_count;
    end else begin : g_next
      assign remainder = step_remainder[s-1];
      assign count = step_count[s-1];
      assign quotient = step_quotient[s-1];
      assign saturated = step_saturated[s-1];
    end

    assign high = remainder[K+24:K];
    assign difference = {1'b0, high} - {2'b00, count};
    assign reduced = difference[25] ? high[23:0] : difference[23:0];

    always_ff @(posedge clk) begin
      step_remainder[s] <= (GRID_SUM_BITS'(reduced) << K) | (remainder & ((GRID_SUM_BITS'(1) << K) - 1'b1));
      step_count[s] <= count;
      step_quotient[s] <= quotient | (12'(!difference[25]) << K);
      step_saturated[s] <= saturated;
    end
  end

  assign out_valid = step_valid[STEPS-1];
  assign mean = step_quotient[STEPS-1] | {12{step_saturated[STEPS-1]}};

endmodule
