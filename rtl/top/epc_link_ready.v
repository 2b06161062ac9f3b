// Chain link readiness

module epc_link_ready (
  input  clk,
  input  rst_n,
  input  core_ready,
  input  drop_request,
  input  peer_ready,
  output node_ready,
  output link_up,
  output peer_down
);

  reg [4:0] hold;
  reg       peer_ready_q;

  // Drop this node's ready for 16 cycles on request
  always @(posedge clk) begin
    if (!rst_n)
      hold <= 5'd0;
    else if (drop_request)
      hold <= 5'd16;
    else if (hold != 5'd0)
      hold <= hold - 5'd1;
  end

  assign node_ready = core_ready & (hold == 5'd0);
  assign link_up = node_ready & peer_ready;

  // Report a fall of the peer's ready, and never a fall of this node's own.
  // An abort that drops the opposite link would otherwise come back as a
  // peer fault on that link and bounce between the two links for ever.
  always @(posedge clk) begin
    if (!rst_n)
      peer_ready_q <= 1'b0;
    else
      peer_ready_q <= peer_ready;
  end

  assign peer_down = core_ready & peer_ready_q & ~peer_ready;

endmodule
