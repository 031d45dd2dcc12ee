// Register group behind its own clock gate.
module ltm_top_gated_reg #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,        // caller ORs in its reset
  input  logic [WIDTH-1:0] d,           // caller drives the reset value during reset
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  ltm_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
