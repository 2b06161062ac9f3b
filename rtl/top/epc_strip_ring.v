// Ring connections and turn selection

module epc_strip_ring #(
  parameter WIDTH = 105
) (
  input                 clk,
  input                 rst_n,
  input  [4:0]          ring_width,
  input  [16*WIDTH-1:0] ring_out,
  output [16*WIDTH-1:0] ring_in
);

  // Tile t0..t7 has index 0..7 and b0..b7 has index 8..15
  reg [6:0] turn_q;

  // Select the turn at t_k for width 2(k + 1), one flop per bottom tile
  always @(posedge clk) begin
    if (!rst_n)
      turn_q <= 7'd0;
    else begin
      turn_q[0] <= (ring_width == 5'd2);
      turn_q[1] <= (ring_width == 5'd4);
      turn_q[2] <= (ring_width == 5'd6);
      turn_q[3] <= (ring_width == 5'd8);
      turn_q[4] <= (ring_width == 5'd10);
      turn_q[5] <= (ring_width == 5'd12);
      turn_q[6] <= (ring_width == 5'd14);
    end
  end

  // Keep t0 off the ring
  assign ring_in[0*WIDTH +: WIDTH] = {WIDTH{1'b0}};

  // Close the ring from b0 to t1 and run along the top row
  assign ring_in[1*WIDTH +: WIDTH] = ring_out[8*WIDTH +: WIDTH];

  genvar column;
  generate
    for (column = 2; column < 8; column = column + 1) begin : g_top
      assign ring_in[column*WIDTH +: WIDTH] = ring_out[(column-1)*WIDTH +: WIDTH];
    end

    // Turn into the bottom row at its partner or pass westward
    for (column = 0; column < 7; column = column + 1) begin : g_bottom
      assign ring_in[(8+column)*WIDTH +: WIDTH] = turn_q[column] ? ring_out[column*WIDTH +: WIDTH] : ring_out[(9+column)*WIDTH +: WIDTH];
    end
  endgenerate

  // Turn at t7 for the full width
  assign ring_in[15*WIDTH +: WIDTH] = ring_out[7*WIDTH +: WIDTH];

endmodule
