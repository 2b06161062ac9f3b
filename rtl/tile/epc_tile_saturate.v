// Tile accumulator saturation

module epc_tile_saturate (
    input  wire [33:0] total,
    output wire [31:0] word,
    output wire [15:0] vector
);

    // Saturate to 32 bits
    wire word_fits = (&total[33:31]) | ~(|total[33:31]);
    assign word = word_fits ? total[31:0] : (total[33] ? 32'h80000000 : 32'h7fffffff);

    // Shift by 8 and saturate to 16 bits
    wire vector_fits = (&total[33:23]) | ~(|total[33:23]);
    assign vector = vector_fits ? total[23:8] : (total[33] ? 16'h8000 : 16'h7fff);

endmodule
