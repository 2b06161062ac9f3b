// Chain link sender

module epc_link_tx (
  input          clk,
  input          rst_n,
  input          link_up,
  input          credit_in,
  input          in_valid,
  input  [127:0] in_data,
  output         in_ready,
  output         tx_valid,
  output [127:0] tx_data
);

  reg [3:0] credits;

  assign in_ready = link_up & (credits != 4'd0);
  assign tx_valid = in_valid & in_ready;
  assign tx_data = in_data;

  // Count credits held
  always @(posedge clk) begin
    if (!rst_n || !link_up)
      credits <= 4'd0;
    else
      credits <= credits + {3'b000, credit_in} - {3'b000, tx_valid};
  end

endmodule
