// Crossing reset exchange

module epc_reg_reset_exchange (
  input  clk,
  input  own_rst_n,
  input  peer_request,
  input  peer_echo,
  output reset_request,
  output reset_echo,
  output frozen,
  output clear
);

  reg request;
  reg echo;

  // Raise a request on this side's reset and keep it until the other side
  // echoes it
  always @(posedge clk) begin
    if (!own_rst_n)
      request <= 1'b1;
    else if (peer_echo)
      request <= 1'b0;
  end

  // Hold the echo low during this side's own reset. At power-up the other
  // side can leave its reset before this side has seen its request, and
  // must not read an unknown echo then.
  always @(posedge clk) begin
    if (!own_rst_n)
      echo <= 1'b0;
    else
      echo <= peer_request;
  end

  assign reset_request = request;
  assign reset_echo = echo;

  // Clear the handshake state only while the other side is known to be
  // stopped. A side in its own reset only holds its state until then, so
  // that the other side never sees a toggle move back.
  assign clear = peer_request | peer_echo;
  assign frozen = ~own_rst_n | request | echo | peer_request | peer_echo;

endmodule
