// Tile product rounding clamp

module epc_tile_clamp (
    input  wire [45:0] value,
    input  wire [1:0]  shift_select,
    output reg  [32:0] clamped
);

    // Select the rounding point (value bit 0 is product bit 7). Products
    // rounded by 7 come from 16-bit operands of GRAM and YACC and always fit.
    reg [32:0] selected;
    reg        fits;

    always @(*) begin
        case (shift_select)
            2'd0: begin
                selected = value[32:0];
                fits = 1'b1;
            end
            2'd1: begin
                selected = value[35:3];
                fits = (&value[45:35]) | ~(|value[45:35]);
            end
            2'd2: begin
                selected = value[40:8];
                fits = (&value[45:40]) | ~(|value[45:40]);
            end
            default: begin
                selected = value[43:11];
                fits = (&value[45:43]) | ~(|value[45:43]);
            end
        endcase
    end

    // Clamp to the 33-bit range
    always @(*) begin
        if (fits) begin
            clamped = selected;
        end else begin
            clamped = value[45] ? {1'b1, 32'd0} : {1'b0, {32{1'b1}}};
        end
    end

endmodule
