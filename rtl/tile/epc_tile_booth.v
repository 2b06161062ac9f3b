// Tile radix-4 Booth product

module epc_tile_booth (
    input  wire [31:0] multiplicand,
    input  wire [9:0]  digit_one,
    input  wire [9:0]  digit_two,
    input  wire [9:0]  digit_negative,
    output wire [52:0] sum,
    output wire [52:0] carry
);

    // Each row carries its sign bit inverted, so the rows add up to the
    // product minus the sum of 2^(33+2j); the MAC adds that back in its
    // constant row.
    wire [33:0] extended = {{2{multiplicand[31]}}, multiplicand};
    wire [52:0] row [0:10];

    genvar j;
    generate
        for (j = 0; j < 10; j = j + 1) begin : digit
            wire [33:0] magnitude = digit_two[j] ? {extended[32:0], 1'b0} : (digit_one[j] ? extended : 34'd0);
            wire [33:0] selected = magnitude ^ {34{digit_negative[j]}};
            wire [52:0] placed = {19'd0, ~selected[33], selected[32:0]};
            assign row[j] = placed << (2 * j);
        end
    endgenerate

    // Collect the negation carries
    wire [52:0] negation_row;
    generate
        for (j = 0; j < 53; j = j + 1) begin : negation
            if (j % 2 == 0 && j < 20) begin : used
                assign negation_row[j] = digit_negative[j / 2];
            end else begin : unused
                assign negation_row[j] = 1'b0;
            end
        end
    endgenerate
    assign row[10] = negation_row;

    // Reduce eleven rows to eight
    wire [52:0] sum_1a = row[0] ^ row[1] ^ row[2];
    wire [52:0] carry_1a = {(row[0][51:0] & row[1][51:0]) | (row[0][51:0] & row[2][51:0]) | (row[1][51:0] & row[2][51:0]), 1'b0};
    wire [52:0] sum_1b = row[3] ^ row[4] ^ row[5];
    wire [52:0] carry_1b = {(row[3][51:0] & row[4][51:0]) | (row[3][51:0] & row[5][51:0]) | (row[4][51:0] & row[5][51:0]), 1'b0};
    wire [52:0] sum_1c = row[6] ^ row[7] ^ row[8];
    wire [52:0] carry_1c = {(row[6][51:0] & row[7][51:0]) | (row[6][51:0] & row[8][51:0]) | (row[7][51:0] & row[8][51:0]), 1'b0};

    // Reduce eight rows to six
    wire [52:0] sum_2a = sum_1a ^ carry_1a ^ sum_1b;
    wire [52:0] carry_2a = {(sum_1a[51:0] & carry_1a[51:0]) | (sum_1a[51:0] & sum_1b[51:0]) | (carry_1a[51:0] & sum_1b[51:0]), 1'b0};
    wire [52:0] sum_2b = carry_1b ^ sum_1c ^ carry_1c;
    wire [52:0] carry_2b = {(carry_1b[51:0] & sum_1c[51:0]) | (carry_1b[51:0] & carry_1c[51:0]) | (sum_1c[51:0] & carry_1c[51:0]), 1'b0};

    // Reduce six rows to four
    wire [52:0] sum_3a = sum_2a ^ carry_2a ^ sum_2b;
    wire [52:0] carry_3a = {(sum_2a[51:0] & carry_2a[51:0]) | (sum_2a[51:0] & sum_2b[51:0]) | (carry_2a[51:0] & sum_2b[51:0]), 1'b0};
    wire [52:0] sum_3b = carry_2b ^ row[9] ^ row[10];
    wire [52:0] carry_3b = {(carry_2b[51:0] & row[9][51:0]) | (carry_2b[51:0] & row[10][51:0]) | (row[9][51:0] & row[10][51:0]), 1'b0};

    // Reduce four rows to three
    wire [52:0] sum_4 = sum_3a ^ carry_3a ^ sum_3b;
    wire [52:0] carry_4 = {(sum_3a[51:0] & carry_3a[51:0]) | (sum_3a[51:0] & sum_3b[51:0]) | (carry_3a[51:0] & sum_3b[51:0]), 1'b0};

    // Reduce three rows to two
    assign sum = sum_4 ^ carry_4 ^ carry_3b;
    assign carry = {(sum_4[51:0] & carry_4[51:0]) | (sum_4[51:0] & carry_3b[51:0]) | (carry_4[51:0] & carry_3b[51:0]), 1'b0};

endmodule
