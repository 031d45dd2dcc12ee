// Register group behind its own clock gate.
module ltm_top_gated_reg #(
  parameter int WIDTH = 16,
  parameter bit COMPLEMENT = 1'b0      // q is the complement of the stored d
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,        // caller ORs in its reset
  input  logic [WIDTH-1:0] d,           // caller drives the reset value during reset
  output logic [WIDTH-1:0] q
);

  logic             gated_clk;
  logic [WIDTH-1:0] stored;

  ltm_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    stored <= d;
  end

  // The kit's flops have only an inverted output, so a complemented q costs no inverter. Wide groups whose
  // users can take either polarity use it, and the users fold the inversion into their own logic.
  assign q = COMPLEMENT ? ~stored : stored;

endmodule
