// Register chain that carries pixel fields alongside the arithmetic stages.
module ltm_lane_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH-1:0][WIDTH-1:0] taps;

  always_ff @(posedge clk) begin
    if (RESET && !rst_n) begin
      taps <= '0;
    end else begin
      taps[0] <= data_in;
      for (int stage = 1; stage < DEPTH; stage++) begin
        taps[stage] <= taps[stage - 1];
      end
    end
  end

  assign data_out = taps[DEPTH-1];

endmodule
