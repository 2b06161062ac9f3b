// Divider step, one quotient bit

module epc_divider_step #(
  parameter INDEX = 30,
  // the remainder before bit j is below both 2^(44 - j) and 2x
  parameter WIDTH = (44 - INDEX < 41) ? 44 - INDEX : 41,
  parameter NEXT_WIDTH = (WIDTH < 41) ? WIDTH + 1 : 41
) (
  input [39:0] divisor,
  input [WIDTH - 1:0] rest,
  output bit_set,
  output [NEXT_WIDTH - 1:0] next_rest
);

  localparam LOW = (WIDTH < 40) ? WIDTH : 40;

  // a divisor at or above 2^WIDTH exceeds any remainder here
  wire divisor_high;
  generate
    if (WIDTH < 40) begin : high_part
      assign divisor_high = |divisor[39:WIDTH];
    end else begin : no_high_part
      assign divisor_high = 1'b0;
    end
  endgenerate

  wire [WIDTH:0] difference = {1'b0, rest} - {1'b0, divisor[LOW - 1:0]};
  wire fits = ~difference[WIDTH] & ~divisor_high;
  wire [WIDTH - 1:0] kept = fits ? difference[WIDTH - 1:0] : rest;

  assign bit_set = fits;
  assign next_rest = {kept[NEXT_WIDTH - 2:0], divisor[INDEX]};

endmodule
