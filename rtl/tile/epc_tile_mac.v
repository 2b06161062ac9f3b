// Tile complex MAC unit

module epc_tile_mac #(
    parameter TAG_WIDTH = 16
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_enable,

    input  wire                 issue,
    input  wire [31:0]          a_real,
    input  wire [31:0]          a_imag,
    input  wire [19:0]          b_real,
    input  wire [19:0]          b_imag,
    input  wire                 b_real_round,
    input  wire                 b_imag_round,
    input  wire                 conjugate_a,
    input  wire                 negate_b_real,
    input  wire                 negate_b_imag,
    input  wire [1:0]           shift_select,
    input  wire                 vector_format,
    input  wire [1:0]           addend_select,
    input  wire                 slot,
    input  wire [TAG_WIDTH-1:0] tag,

    output wire                 base_valid,
    output wire [TAG_WIDTH-1:0] base_tag,
    input  wire [31:0]          base_real,
    input  wire [31:0]          base_imag,

    output wire                 result_valid,
    output wire [TAG_WIDTH-1:0] result_tag,
    output wire [31:0]          result_real,
    output wire [31:0]          result_imag,
    output wire [15:0]          vector_real,
    output wire [15:0]          vector_imag,

    output wire [31:0]          slot0_real,
    output wire [31:0]          slot0_imag,
    output wire [31:0]          slot1_real,
    output wire [31:0]          slot1_imag,
    output wire                 busy
);

    localparam ADDEND_ZERO  = 2'd0;
    localparam ADDEND_CHAIN = 2'd1;

    // Booth rows carry inverted sign bits worth -(2^34 + 2^36 + ... + 2^52)
    // for two products. The constant row also adds the rounding point
    // 2^(n-1) and, for the 16-bit format (n = 15 or 18 only), 2^(n+7), the
    // rounding point of the final shift by 8 taken ahead of the sum.
    localparam [52:0] SIGN_CORRECTION = 53'd0 - (53'd349525 << 34);

    reg  valid_0;
    reg  valid_1;
    reg  valid_2;
    reg  valid_3;

    assign busy = issue | valid_0 | valid_1 | valid_2 | valid_3;

    // Gate the unit's valid flags, each stage's registers and the
    // accumulators. A stage loads only behind a valid operation, so that
    // the products keep still between operations.
    wire clk_unit;
    wire clk_stage0;
    wire clk_stage1;
    wire clk_stage2;
    wire clk_stage3;
    wire clk_slot0;
    wire clk_slot1;
    wire slot0_write;
    wire slot1_write;

    epc_clock_gate unit_gate (
        .clk         (clk),
        .enable      (reset | busy),
        .test_enable (scan_enable),
        .gated_clk   (clk_unit)
    );

    epc_clock_gate stage0_gate (
        .clk         (clk),
        .enable      (reset | issue),
        .test_enable (scan_enable),
        .gated_clk   (clk_stage0)
    );

    epc_clock_gate stage1_gate (
        .clk         (clk),
        .enable      (reset | valid_0),
        .test_enable (scan_enable),
        .gated_clk   (clk_stage1)
    );

    epc_clock_gate stage2_gate (
        .clk         (clk),
        .enable      (reset | valid_1),
        .test_enable (scan_enable),
        .gated_clk   (clk_stage2)
    );

    epc_clock_gate stage3_gate (
        .clk         (clk),
        .enable      (reset | valid_2),
        .test_enable (scan_enable),
        .gated_clk   (clk_stage3)
    );

    epc_clock_gate slot0_gate (
        .clk         (clk),
        .enable      (reset | slot0_write),
        .test_enable (scan_enable),
        .gated_clk   (clk_slot0)
    );

    epc_clock_gate slot1_gate (
        .clk         (clk),
        .enable      (reset | slot1_write),
        .test_enable (scan_enable),
        .gated_clk   (clk_slot1)
    );

    // Stage 0: Booth digits of B, with the bit below each operand
    wire [20:0] b_real_extended = {b_real, b_real_round};
    wire [20:0] b_imag_extended = {b_imag, b_imag_round};
    wire [9:0] real_one;
    wire [9:0] real_two;
    wire [9:0] real_sign;
    wire [9:0] imag_one;
    wire [9:0] imag_two;
    wire [9:0] imag_sign;

    genvar j;
    generate
        for (j = 0; j < 10; j = j + 1) begin : recode
            wire [2:0] real_bits = b_real_extended[2*j+2:2*j];
            wire [2:0] imag_bits = b_imag_extended[2*j+2:2*j];
            assign real_one[j] = real_bits[1] ^ real_bits[0];
            assign real_two[j] = (real_bits == 3'b100) | (real_bits == 3'b011);
            assign real_sign[j] = real_bits[2];
            assign imag_one[j] = imag_bits[1] ^ imag_bits[0];
            assign imag_two[j] = (imag_bits == 3'b100) | (imag_bits == 3'b011);
            assign imag_sign[j] = imag_bits[2];
        end
    endgenerate

    // Stage 0: operands, with the digits and signs of each product in flops
    // of its own to halve the fanout of a digit
    reg [31:0]          a_real_0;
    reg [31:0]          a_imag_0;
    reg [9:0]           rr_one_0;
    reg [9:0]           rr_two_0;
    reg [9:0]           ii_one_0;
    reg [9:0]           ii_two_0;
    reg [9:0]           ri_one_0;
    reg [9:0]           ri_two_0;
    reg [9:0]           ir_one_0;
    reg [9:0]           ir_two_0;
    reg [9:0]           rr_negative_0;
    reg [9:0]           ii_negative_0;
    reg [9:0]           ri_negative_0;
    reg [9:0]           ir_negative_0;
    reg [1:0]           shift_0;
    reg                 format_0;
    reg [1:0]           addend_0;
    reg                 slot_0;
    reg [TAG_WIDTH-1:0] tag_0;

    always @(posedge clk_unit) begin
        if (reset) begin
            valid_0 <= 1'b0;
        end else begin
            valid_0 <= issue;
        end
    end

    always @(posedge clk_stage0) begin
        a_real_0 <= a_real;
        a_imag_0 <= a_imag;
        rr_one_0 <= real_one;
        rr_two_0 <= real_two;
        ii_one_0 <= imag_one;
        ii_two_0 <= imag_two;
        ri_one_0 <= imag_one;
        ri_two_0 <= imag_two;
        ir_one_0 <= real_one;
        ir_two_0 <= real_two;
        rr_negative_0 <= real_sign ^ {10{negate_b_real}};
        ii_negative_0 <= imag_sign ^ {10{~(conjugate_a ^ negate_b_imag)}};
        ri_negative_0 <= imag_sign ^ {10{negate_b_imag}};
        ir_negative_0 <= real_sign ^ {10{conjugate_a ^ negate_b_real}};
        shift_0 <= shift_select;
        format_0 <= vector_format;
        addend_0 <= addend_select;
        slot_0 <= slot;
        tag_0 <= tag;
    end

    // Stage 1: four real products
    wire [52:0] rr_sum;
    wire [52:0] rr_carry;
    wire [52:0] ii_sum;
    wire [52:0] ii_carry;
    wire [52:0] ri_sum;
    wire [52:0] ri_carry;
    wire [52:0] ir_sum;
    wire [52:0] ir_carry;

    epc_tile_booth product_rr (
        .multiplicand   (a_real_0),
        .digit_one      (rr_one_0),
        .digit_two      (rr_two_0),
        .digit_negative (rr_negative_0),
        .sum            (rr_sum),
        .carry          (rr_carry)
    );

    epc_tile_booth product_ii (
        .multiplicand   (a_imag_0),
        .digit_one      (ii_one_0),
        .digit_two      (ii_two_0),
        .digit_negative (ii_negative_0),
        .sum            (ii_sum),
        .carry          (ii_carry)
    );

    epc_tile_booth product_ri (
        .multiplicand   (a_real_0),
        .digit_one      (ri_one_0),
        .digit_two      (ri_two_0),
        .digit_negative (ri_negative_0),
        .sum            (ri_sum),
        .carry          (ri_carry)
    );

    epc_tile_booth product_ir (
        .multiplicand   (a_imag_0),
        .digit_one      (ir_one_0),
        .digit_two      (ir_two_0),
        .digit_negative (ir_negative_0),
        .sum            (ir_sum),
        .carry          (ir_carry)
    );

    reg [52:0]          rr_sum_1;
    reg [52:0]          rr_carry_1;
    reg [52:0]          ii_sum_1;
    reg [52:0]          ii_carry_1;
    reg [52:0]          ri_sum_1;
    reg [52:0]          ri_carry_1;
    reg [52:0]          ir_sum_1;
    reg [52:0]          ir_carry_1;
    reg [1:0]           shift_1;
    reg                 format_1;
    reg [1:0]           addend_1;
    reg                 slot_1;
    reg [TAG_WIDTH-1:0] tag_1;

    always @(posedge clk_unit) begin
        if (reset) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= valid_0;
        end
    end

    always @(posedge clk_stage1) begin
        rr_sum_1 <= rr_sum;
        rr_carry_1 <= rr_carry;
        ii_sum_1 <= ii_sum;
        ii_carry_1 <= ii_carry;
        ri_sum_1 <= ri_sum;
        ri_carry_1 <= ri_carry;
        ir_sum_1 <= ir_sum;
        ir_carry_1 <= ir_carry;
        shift_1 <= shift_0;
        format_1 <= format_0;
        addend_1 <= addend_0;
        slot_1 <= slot_0;
        tag_1 <= tag_0;
    end

    // Stage 2: constant row
    reg  [52:0] round_point;
    wire [52:0] vector_point = shift_1[0] ? (53'd1 << 25) : (53'd1 << 22);
    wire [52:0] constant_row = SIGN_CORRECTION + round_point + (format_1 ? vector_point : 53'd0);

    always @(*) begin
        case (shift_1)
            2'd0:    round_point = 53'd1 << 6;
            2'd1:    round_point = 53'd1 << 9;
            2'd2:    round_point = 53'd1 << 14;
            default: round_point = 53'd1 << 17;
        endcase
    end

    // Stage 2: merge the products of each component
    wire [52:0] real_sum_a = rr_sum_1 ^ rr_carry_1 ^ ii_sum_1;
    wire [52:0] real_carry_a = {(rr_sum_1[51:0] & rr_carry_1[51:0]) | (rr_sum_1[51:0] & ii_sum_1[51:0]) | (rr_carry_1[51:0] & ii_sum_1[51:0]), 1'b0};
    wire [52:0] real_sum_b = ii_carry_1 ^ constant_row ^ real_sum_a;
    wire [52:0] real_carry_b = {(ii_carry_1[51:0] & constant_row[51:0]) | (ii_carry_1[51:0] & real_sum_a[51:0]) | (constant_row[51:0] & real_sum_a[51:0]), 1'b0};
    wire [52:0] real_sum_c = real_sum_b ^ real_carry_b ^ real_carry_a;
    wire [52:0] real_carry_c = {(real_sum_b[51:0] & real_carry_b[51:0]) | (real_sum_b[51:0] & real_carry_a[51:0]) | (real_carry_b[51:0] & real_carry_a[51:0]), 1'b0};

    wire [52:0] imag_sum_a = ri_sum_1 ^ ri_carry_1 ^ ir_sum_1;
    wire [52:0] imag_carry_a = {(ri_sum_1[51:0] & ri_carry_1[51:0]) | (ri_sum_1[51:0] & ir_sum_1[51:0]) | (ri_carry_1[51:0] & ir_sum_1[51:0]), 1'b0};
    wire [52:0] imag_sum_b = ir_carry_1 ^ constant_row ^ imag_sum_a;
    wire [52:0] imag_carry_b = {(ir_carry_1[51:0] & constant_row[51:0]) | (ir_carry_1[51:0] & imag_sum_a[51:0]) | (constant_row[51:0] & imag_sum_a[51:0]), 1'b0};
    wire [52:0] imag_sum_c = imag_sum_b ^ imag_carry_b ^ imag_carry_a;
    wire [52:0] imag_carry_c = {(imag_sum_b[51:0] & imag_carry_b[51:0]) | (imag_sum_b[51:0] & imag_carry_a[51:0]) | (imag_carry_b[51:0] & imag_carry_a[51:0]), 1'b0};

    // Stage 2: low part of the final add
    wire [20:0] real_low = {1'b0, real_sum_c[19:0]} + {1'b0, real_carry_c[19:0]};
    wire [20:0] imag_low = {1'b0, imag_sum_c[19:0]} + {1'b0, imag_carry_c[19:0]};

    reg [12:0]          real_low_2;
    reg                 real_low_carry_2;
    reg [32:0]          real_high_sum_2;
    reg [32:0]          real_high_carry_2;
    reg [12:0]          imag_low_2;
    reg                 imag_low_carry_2;
    reg [32:0]          imag_high_sum_2;
    reg [32:0]          imag_high_carry_2;
    reg [1:0]           shift_2;
    reg [1:0]           addend_2;
    reg                 slot_2;
    reg [TAG_WIDTH-1:0] tag_2;

    always @(posedge clk_unit) begin
        if (reset) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always @(posedge clk_stage2) begin
        real_low_2 <= real_low[19:7];
        real_low_carry_2 <= real_low[20];
        real_high_sum_2 <= real_sum_c[52:20];
        real_high_carry_2 <= real_carry_c[52:20];
        imag_low_2 <= imag_low[19:7];
        imag_low_carry_2 <= imag_low[20];
        imag_high_sum_2 <= imag_sum_c[52:20];
        imag_high_carry_2 <= imag_carry_c[52:20];
        shift_2 <= shift_1;
        addend_2 <= addend_1;
        slot_2 <= slot_1;
        tag_2 <= tag_1;
    end

    assign base_valid = valid_2;
    assign base_tag = tag_2;

    // Stage 3: high part of the final add
    wire [32:0] real_high = real_high_sum_2 + real_high_carry_2 + {32'd0, real_low_carry_2};
    wire [32:0] imag_high = imag_high_sum_2 + imag_high_carry_2 + {32'd0, imag_low_carry_2};
    wire [45:0] real_full = {real_high, real_low_2};
    wire [45:0] imag_full = {imag_high, imag_low_2};

    // Stage 3: round and clamp to 33 bits
    wire [32:0] real_product;
    wire [32:0] imag_product;

    epc_tile_clamp real_clamp (
        .value        (real_full),
        .shift_select (shift_2),
        .clamped      (real_product)
    );

    epc_tile_clamp imag_clamp (
        .value        (imag_full),
        .shift_select (shift_2),
        .clamped      (imag_product)
    );

    reg [32:0]          real_product_3;
    reg [32:0]          imag_product_3;
    reg [1:0]           addend_3;
    reg                 slot_3;
    reg [TAG_WIDTH-1:0] tag_3;

    always @(posedge clk_unit) begin
        if (reset) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
        end
    end

    always @(posedge clk_stage3) begin
        real_product_3 <= real_product;
        imag_product_3 <= imag_product;
        addend_3 <= addend_2;
        slot_3 <= slot_2;
        tag_3 <= tag_2;
    end

    // Stage 4: accumulate
    reg [31:0] slot0_real_q;
    reg [31:0] slot0_imag_q;
    reg [31:0] slot1_real_q;
    reg [31:0] slot1_imag_q;
    reg [31:0] addend_real;
    reg [31:0] addend_imag;

    always @(*) begin
        case (addend_3)
            ADDEND_ZERO: begin
                addend_real = 32'd0;
                addend_imag = 32'd0;
            end
            ADDEND_CHAIN: begin
                addend_real = slot_3 ? slot1_real_q : slot0_real_q;
                addend_imag = slot_3 ? slot1_imag_q : slot0_imag_q;
            end
            default: begin
                addend_real = base_real;
                addend_imag = base_imag;
            end
        endcase
    end

    wire [33:0] real_total = {{2{addend_real[31]}}, addend_real} + {real_product_3[32], real_product_3};
    wire [33:0] imag_total = {{2{addend_imag[31]}}, addend_imag} + {imag_product_3[32], imag_product_3};

    epc_tile_saturate real_saturate (
        .total  (real_total),
        .word   (result_real),
        .vector (vector_real)
    );

    epc_tile_saturate imag_saturate (
        .total  (imag_total),
        .word   (result_imag),
        .vector (vector_imag)
    );

    assign result_valid = valid_3;
    assign result_tag = tag_3;

    assign slot0_write = valid_3 & ~slot_3;
    assign slot1_write = valid_3 & slot_3;

    always @(posedge clk_slot0) begin
        slot0_real_q <= result_real;
        slot0_imag_q <= result_imag;
    end

    always @(posedge clk_slot1) begin
        slot1_real_q <= result_real;
        slot1_imag_q <= result_imag;
    end

    assign slot0_real = slot0_real_q;
    assign slot0_imag = slot0_imag_q;
    assign slot1_real = slot1_real_q;
    assign slot1_imag = slot1_imag_q;

endmodule
