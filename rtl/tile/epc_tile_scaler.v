// Tile power-of-two scaler

module epc_tile_scaler (
    input  wire [31:0] value,
    input  wire [5:0]  shift,
    output wire [31:0] scaled
);

    // Shift left for a positive amount
    wire [31:0] left = value << shift[4:0];

    // Shift right, keeping the last bit shifted out for rounding
    wire [5:0]         right_amount = 6'd0 - shift;
    wire signed [32:0] right = $signed({value, 1'b0}) >>> right_amount;
    wire [31:0]        rounded = right[32:1] + {31'd0, right[0]};

    assign scaled = shift[5] ? rounded : left;

endmodule
