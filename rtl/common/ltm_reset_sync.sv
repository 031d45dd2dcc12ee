// Reset synchronizer: the pin is sampled by two flops, and bypassed in test mode.
module ltm_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Scan flops have no asynchronous reset, so the assertion is sampled like the release.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = test_mode ? rst_pin_n : stage2;

endmodule
