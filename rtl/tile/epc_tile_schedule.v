// Tile APPLY micro-schedule

module epc_tile_schedule #(
    parameter MAC_UNITS = 2
) (
    input  wire [3:0]             step,
    input  wire                   current,
    input  wire                   first,
    input  wire                   last,
    input  wire                   previous,

    output reg  [MAC_UNITS-1:0]   op_valid,
    output reg  [2*MAC_UNITS-1:0] op_kind,
    output reg  [MAC_UNITS-1:0]   op_role,
    output reg  [MAC_UNITS-1:0]   op_second,
    output reg  [2*MAC_UNITS-1:0] op_pair,
    output reg  [MAC_UNITS-1:0]   op_slot,
    output reg  [MAC_UNITS-1:0]   op_direct,
    output reg  [MAC_UNITS-1:0]   op_forward,

    output reg                    send,
    output reg                    send_role,
    output reg                    send_next,
    output reg                    load_p,
    output reg                    load_q
);

    // Operation kinds: column rotation of G or V, row rotation of G
    localparam [1:0] KIND_G = 2'd0;
    localparam [1:0] KIND_V = 2'd1;
    localparam [1:0] KIND_N = 2'd2;

    // Pairs relative to the row pair of the current APPLY
    localparam [1:0] PAIR_CURRENT  = 2'd0;
    localparam [1:0] PAIR_NEXT     = 2'd1;
    localparam [1:0] PAIR_PREVIOUS = 2'd2;

    localparam ROLE_P = 1'b0;
    localparam ROLE_Q = 1'b1;

    // Templates: the first pair, a middle pair and the last pair
    wire first_pair = current & first;
    wire later_pair = current & ~first;
    wire last_pair  = current & ~first & last;
    wire next_pair  = current & ~last;

    // Fill in one unit's slot
    task automatic place;
        input integer unit;
        input [1:0]   kind;
        input         role;
        input         second;
        input [1:0]   pair;
        input         slot;
        input         direct;
        input         forward;
        begin
            op_valid[unit] = 1'b1;
            op_kind[2*unit +: 2] = kind;
            op_role[unit] = role;
            op_second[unit] = second;
            op_pair[2*unit +: 2] = pair;
            op_slot[unit] = slot;
            op_direct[unit] = direct;
            op_forward[unit] = forward;
        end
    endtask

    generate
        if (MAC_UNITS == 2) begin : two_units

            // Unit 0 takes Vp, Gq and Nq, unit 1 takes Gp, Vq and Np
            always @(*) begin
                op_valid = 2'b00;
                op_kind = 4'd0;
                op_role = 2'b00;
                op_second = 2'b00;
                op_pair = 4'd0;
                op_slot = 2'b00;
                op_direct = 2'b00;
                op_forward = 2'b00;
                case (step)
                    4'd0: begin
                        if (current) place(0, KIND_V, ROLE_P, 1'b0, PAIR_CURRENT, 1'b1, first, 1'b0);
                        if (later_pair) place(1, KIND_V, ROLE_Q, 1'b0, PAIR_CURRENT, 1'b1, 1'b0, 1'b0);
                        if (first_pair) place(1, KIND_G, ROLE_P, 1'b0, PAIR_CURRENT, 1'b0, 1'b1, 1'b0);
                    end
                    4'd1: begin
                        if (later_pair) place(0, KIND_V, ROLE_P, 1'b1, PAIR_CURRENT, 1'b1, 1'b0, 1'b0);
                        if (first_pair) place(0, KIND_G, ROLE_Q, 1'b0, PAIR_CURRENT, 1'b0, 1'b1, 1'b0);
                        if (previous) place(1, KIND_N, ROLE_P, 1'b0, PAIR_PREVIOUS, 1'b0, 1'b0, 1'b0);
                        if (first_pair) place(1, KIND_V, ROLE_Q, 1'b0, PAIR_CURRENT, 1'b1, 1'b1, 1'b0);
                    end
                    4'd2: begin
                        if (previous) place(0, KIND_N, ROLE_Q, 1'b0, PAIR_PREVIOUS, 1'b1, 1'b0, 1'b0);
                        if (first_pair) place(0, KIND_V, ROLE_P, 1'b1, PAIR_CURRENT, 1'b1, 1'b1, 1'b0);
                        if (previous) place(1, KIND_N, ROLE_P, 1'b1, PAIR_PREVIOUS, 1'b0, 1'b0, 1'b0);
                        if (first_pair) place(1, KIND_G, ROLE_P, 1'b1, PAIR_CURRENT, 1'b0, 1'b1, 1'b0);
                    end
                    4'd3: begin
                        if (previous) place(0, KIND_N, ROLE_Q, 1'b1, PAIR_PREVIOUS, 1'b1, 1'b0, 1'b0);
                        if (first_pair) place(0, KIND_G, ROLE_Q, 1'b1, PAIR_CURRENT, 1'b0, 1'b1, 1'b0);
                        if (next_pair) place(1, KIND_G, ROLE_P, 1'b0, PAIR_NEXT, 1'b0, 1'b0, 1'b0);
                        if (last_pair) place(1, KIND_N, ROLE_P, 1'b0, PAIR_CURRENT, 1'b0, 1'b0, 1'b0);
                    end
                    4'd4: begin
                        if (next_pair) place(0, KIND_G, ROLE_Q, 1'b0, PAIR_NEXT, 1'b0, 1'b0, 1'b0);
                        if (last_pair) place(0, KIND_N, ROLE_Q, 1'b0, PAIR_CURRENT, 1'b1, 1'b0, 1'b0);
                        if (next_pair) place(1, KIND_G, ROLE_P, 1'b1, PAIR_NEXT, 1'b0, 1'b1, 1'b0);
                        if (last_pair) place(1, KIND_N, ROLE_P, 1'b1, PAIR_CURRENT, 1'b0, 1'b0, 1'b0);
                    end
                    4'd5: begin
                        if (next_pair) place(0, KIND_G, ROLE_Q, 1'b1, PAIR_NEXT, 1'b0, 1'b1, 1'b0);
                        if (last_pair) place(0, KIND_N, ROLE_Q, 1'b1, PAIR_CURRENT, 1'b1, 1'b0, 1'b1);
                        if (current) place(1, KIND_V, ROLE_Q, 1'b1, PAIR_CURRENT, 1'b1, 1'b0, 1'b0);
                    end
                    default: begin
                    end
                endcase
            end

            // Row sends and partner arrivals
            always @(*) begin
                send = 1'b0;
                send_role = ROLE_P;
                send_next = 1'b0;
                load_p = 1'b0;
                load_q = 1'b0;
                case (step)
                    4'd0: begin
                        send = first_pair;
                    end
                    4'd1: begin
                        send = first_pair;
                        send_role = ROLE_Q;
                    end
                    4'd2: begin
                        send = next_pair;
                        send_next = 1'b1;
                        load_p = first_pair;
                    end
                    4'd3: begin
                        send = next_pair;
                        send_role = ROLE_Q;
                        send_next = 1'b1;
                        load_q = first_pair;
                    end
                    4'd4: begin
                        load_p = next_pair;
                    end
                    4'd5: begin
                        load_q = next_pair;
                    end
                    default: begin
                    end
                endcase
            end

        end else if (MAC_UNITS == 1) begin : one_unit

            always @(*) begin
                op_valid = 1'b0;
                op_kind = 2'd0;
                op_role = 1'b0;
                op_second = 1'b0;
                op_pair = 2'd0;
                op_slot = 1'b0;
                op_direct = 1'b0;
                op_forward = 1'b0;
                case (step)
                    4'd0: begin
                        if (current) place(0, KIND_G, ROLE_Q, 1'b0, PAIR_CURRENT, 1'b1, 1'b1, 1'b0);
                    end
                    4'd1: begin
                        if (previous) place(0, KIND_N, ROLE_P, 1'b0, PAIR_PREVIOUS, 1'b0, 1'b0, 1'b0);
                        if (first_pair) place(0, KIND_G, ROLE_P, 1'b0, PAIR_CURRENT, 1'b0, 1'b1, 1'b0);
                    end
                    4'd2: begin
                        if (current) place(0, KIND_G, ROLE_Q, 1'b1, PAIR_CURRENT, 1'b1, 1'b1, 1'b0);
                    end
                    4'd3: begin
                        if (previous) place(0, KIND_N, ROLE_P, 1'b1, PAIR_PREVIOUS, 1'b0, 1'b0, 1'b0);
                        if (first_pair) place(0, KIND_G, ROLE_P, 1'b1, PAIR_CURRENT, 1'b0, 1'b1, 1'b0);
                    end
                    4'd4: begin
                        if (current) place(0, KIND_V, ROLE_P, 1'b0, PAIR_CURRENT, 1'b1, 1'b0, 1'b0);
                    end
                    4'd5: begin
                        if (current) place(0, KIND_V, ROLE_P, 1'b1, PAIR_CURRENT, 1'b1, 1'b0, 1'b0);
                    end
                    4'd6: begin
                        if (next_pair) place(0, KIND_G, ROLE_P, 1'b0, PAIR_NEXT, 1'b0, 1'b0, 1'b0);
                        if (last_pair) place(0, KIND_N, ROLE_P, 1'b0, PAIR_CURRENT, 1'b0, 1'b0, 1'b0);
                    end
                    4'd7: begin
                        if (next_pair) place(0, KIND_G, ROLE_P, 1'b1, PAIR_NEXT, 1'b0, 1'b1, 1'b0);
                        if (last_pair) place(0, KIND_N, ROLE_Q, 1'b0, PAIR_CURRENT, 1'b1, 1'b0, 1'b0);
                    end
                    4'd8: begin
                        if (current & ~last_pair) place(0, KIND_N, ROLE_Q, 1'b0, PAIR_CURRENT, 1'b1, 1'b0, 1'b0);
                        if (last_pair) place(0, KIND_N, ROLE_P, 1'b1, PAIR_CURRENT, 1'b0, 1'b0, 1'b0);
                    end
                    4'd9: begin
                        if (current) place(0, KIND_V, ROLE_Q, 1'b0, PAIR_CURRENT, 1'b0, 1'b0, 1'b0);
                    end
                    4'd10: begin
                        if (current) place(0, KIND_V, ROLE_Q, 1'b1, PAIR_CURRENT, 1'b0, 1'b0, 1'b0);
                    end
                    4'd11: begin
                        if (current) place(0, KIND_N, ROLE_Q, 1'b1, PAIR_CURRENT, 1'b1, 1'b0, 1'b0);
                    end
                    default: begin
                    end
                endcase
            end

            always @(*) begin
                send = 1'b0;
                send_role = ROLE_P;
                send_next = 1'b0;
                load_p = 1'b0;
                load_q = 1'b0;
                case (step)
                    4'd0: begin
                        send = current;
                        send_role = ROLE_Q;
                    end
                    4'd1: begin
                        send = first_pair;
                    end
                    4'd2: begin
                        load_q = current;
                    end
                    4'd3: begin
                        load_p = first_pair;
                    end
                    4'd5: begin
                        send = next_pair;
                        send_next = 1'b1;
                    end
                    4'd7: begin
                        load_p = next_pair;
                    end
                    default: begin
                    end
                endcase
            end

        end
    endgenerate

endmodule
