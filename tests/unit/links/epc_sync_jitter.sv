// Synchronizer model with random resolution

module epc_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] late = '0;

  // Let a changing bit settle one cycle late at random, as a first stage
  // that went metastable can.
  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (d[bit_index] != stage1[bit_index] && !late[bit_index] && $urandom_range(0, 1) == 1) begin
        late[bit_index] <= 1'b1;
      end else begin
        stage1[bit_index] <= d[bit_index];
        late[bit_index] <= 1'b0;
      end
    end
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
