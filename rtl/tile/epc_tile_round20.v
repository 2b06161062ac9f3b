// Tile rounding recoder for t20

module epc_tile_round20 (
    input  wire [31:0] value,
    output wire [20:0] recoded
);

    // The Booth recoder takes bit 9 as the digit below bit 10, which gives
    // the slice rounded to nearest with ties up; only saturation is left.
    wire above = ~value[31] & (value[30] | value[29] | (&value[28:9]));
    wire below = value[31] & ~(value[30] & value[29]);

    assign recoded = above ? {20'h7ffff, 1'b0} : (below ? {20'h80000, 1'b0} : value[29:9]);

endmodule
