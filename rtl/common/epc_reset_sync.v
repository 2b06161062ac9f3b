// Reset synchronizer

module epc_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg stage1;
  reg stage2;
  wire functional;

  // Both edges pass through the flops, so the output follows the input
  // two cycles late and a pulse shorter than two cycles can be lost.
  always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Bypass in scan shift. The select is built from kit cells, so that
  // test_mode at 0 blocks rst_n_in in timing; a mapped multiplexer can
  // keep a consensus term through which the timer sees rst_n_in reach
  // every register of the core reset.
  INVx1_ASAP7_75t_R u_test_mode_n (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
