// Reset synchronizer

module epc_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg stage1;
  reg stage2;

  // Both edges pass through the flops, so the output follows the input
  // two cycles late and a pulse shorter than two cycles can be lost.
  always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Bypass in scan shift
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
