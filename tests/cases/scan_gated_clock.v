// Hand-written ltm_grid netlist for scan_shift.py: chain 2 has an inverter between its flops, and the
// flops of chain 5 sit behind a clock gate whose test pin is tied low, as automatic gating leaves it.
module ltm_grid (clk, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire low;
 wire gated_clk;
 wire q_0_0;
 wire q_0_1;
 wire q_0_2;
 wire q_1_0;
 wire q_1_1;
 wire q_1_2;
 wire q_2_0;
 wire q_2_1;
 wire q_2_2;
 wire q_3_0;
 wire q_3_1;
 wire q_3_2;
 wire q_4_0;
 wire q_4_1;
 wire q_4_2;
 wire q_5_0;
 wire q_5_1;
 wire q_5_2;
 wire q_2_0_inverted;

 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 ICGx1_ASAP7_75t_L gate_chain5 (.CLK(clk),
 .ENA(low),
 .SE(low),
 .GCLK(gated_clk));
 INVx1_ASAP7_75t_L inverter_chain2 (.A(q_2_0),
 .Y(q_2_0_inverted));
 SDFHx1_ASAP7_75t_L flop_0_0 (.CLK(clk),
    .QN(q_0_0),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L flop_0_1 (.CLK(clk),
    .QN(q_0_1),
    .D(low),
    .SE(scan_en),
    .SI(q_0_0));
 SDFHx1_ASAP7_75t_L flop_0_2 (.CLK(clk),
    .QN(q_0_2),
    .D(low),
    .SE(scan_en),
    .SI(q_0_1));
 SDFHx1_ASAP7_75t_L flop_1_0 (.CLK(clk),
    .QN(q_1_0),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L flop_1_1 (.CLK(clk),
    .QN(q_1_1),
    .D(low),
    .SE(scan_en),
    .SI(q_1_0));
 SDFHx1_ASAP7_75t_L flop_1_2 (.CLK(clk),
    .QN(q_1_2),
    .D(low),
    .SE(scan_en),
    .SI(q_1_1));
 SDFHx1_ASAP7_75t_L flop_2_0 (.CLK(clk),
    .QN(q_2_0),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L flop_2_1 (.CLK(clk),
    .QN(q_2_1),
    .D(low),
    .SE(scan_en),
    .SI(q_2_0_inverted));
 SDFHx1_ASAP7_75t_L flop_2_2 (.CLK(clk),
    .QN(q_2_2),
    .D(low),
    .SE(scan_en),
    .SI(q_2_1));
 SDFHx1_ASAP7_75t_L flop_3_0 (.CLK(clk),
    .QN(q_3_0),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L flop_3_1 (.CLK(clk),
    .QN(q_3_1),
    .D(low),
    .SE(scan_en),
    .SI(q_3_0));
 SDFHx1_ASAP7_75t_L flop_3_2 (.CLK(clk),
    .QN(q_3_2),
    .D(low),
    .SE(scan_en),
    .SI(q_3_1));
 SDFHx1_ASAP7_75t_L flop_4_0 (.CLK(clk),
    .QN(q_4_0),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L flop_4_1 (.CLK(clk),
    .QN(q_4_1),
    .D(low),
    .SE(scan_en),
    .SI(q_4_0));
 SDFHx1_ASAP7_75t_L flop_4_2 (.CLK(clk),
    .QN(q_4_2),
    .D(low),
    .SE(scan_en),
    .SI(q_4_1));
 SDFHx1_ASAP7_75t_L flop_5_0 (.CLK(gated_clk),
    .QN(q_5_0),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L flop_5_1 (.CLK(gated_clk),
    .QN(q_5_1),
    .D(low),
    .SE(scan_en),
    .SI(q_5_0));
 SDFHx1_ASAP7_75t_L flop_5_2 (.CLK(gated_clk),
    .QN(q_5_2),
    .D(low),
    .SE(scan_en),
    .SI(q_5_1));
 assign scan_out[0] = q_0_2;
 assign scan_out[1] = q_1_2;
 assign scan_out[2] = q_2_2;
 assign scan_out[3] = q_3_2;
 assign scan_out[4] = q_4_2;
 assign scan_out[5] = q_5_2;
endmodule
