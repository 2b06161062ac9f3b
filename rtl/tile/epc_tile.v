// Eigen-precoder tile

module epc_tile #(
    parameter MAC_UNITS = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   tile_index,

    input  wire         bcast_valid,
    input  wire [3:0]   bcast_op,
    input  wire [3:0]   bcast_idx,
    input  wire [3:0]   bcast_sel,
    input  wire [127:0] bcast_data,

    output wire         gather_valid,
    output wire [127:0] gather_data,

    input  wire         ring_in_valid,
    input  wire [3:0]   ring_in_idx,
    input  wire [3:0]   ring_in_tag,
    input  wire [95:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [3:0]   ring_out_idx,
    output wire [3:0]   ring_out_tag,
    output wire [95:0]  ring_out_data,

    input  wire         pair_in_valid,
    input  wire [3:0]   pair_in_idx,
    input  wire [95:0]  pair_in_data,
    output wire         pair_out_valid,
    output wire [3:0]   pair_out_idx,
    output wire [95:0]  pair_out_data,

    input  wire         scan_en,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out
);

    // Operation codes
    localparam [3:0] OP_CONFIG = 4'd1;
    localparam [3:0] OP_GRAM   = 4'd2;
    localparam [3:0] OP_UADD   = 4'd3;
    localparam [3:0] OP_READ   = 4'd4;
    localparam [3:0] OP_RDV    = 4'd5;
    localparam [3:0] OP_MAXC   = 4'd6;
    localparam [3:0] OP_SHIFT  = 4'd7;
    localparam [3:0] OP_PAIRS  = 4'd8;
    localparam [3:0] OP_APPLY  = 4'd9;
    localparam [3:0] OP_TURN   = 4'd10;
    localparam [3:0] OP_VLOAD  = 4'd11;
    localparam [3:0] OP_DLOAD  = 4'd12;
    localparam [3:0] OP_YACC   = 4'd13;
    localparam [3:0] OP_PACC   = 4'd14;
    localparam [3:0] OP_RDY    = 4'd15;

    // Sub-steps of one row pair
    localparam [3:0] LAST_STEP = (12 + MAC_UNITS - 1) / MAC_UNITS - 1;

    // MAC tag fields
    localparam TAG_WIDTH = 11;
    localparam [2:0] DEST_NONE   = 3'd0;
    localparam [2:0] DEST_GRAM   = 3'd1;
    localparam [2:0] DEST_UADD   = 3'd2;
    localparam [2:0] DEST_X      = 3'd3;
    localparam [2:0] DEST_VHOLD  = 3'd4;
    localparam [2:0] DEST_RING   = 3'd5;
    localparam [2:0] DEST_YWORD  = 3'd6;
    localparam [2:0] DEST_YSHORT = 3'd7;

    // MAC operand controls
    localparam [1:0] SHIFT_7  = 2'd0;
    localparam [1:0] SHIFT_10 = 2'd1;
    localparam [1:0] SHIFT_15 = 2'd2;
    localparam [1:0] SHIFT_18 = 2'd3;
    localparam [1:0] ADDEND_ZERO  = 2'd0;
    localparam [1:0] ADDEND_CHAIN = 2'd1;
    localparam [1:0] ADDEND_BASE  = 2'd2;

    // APPLY schedule fields
    localparam [1:0] KIND_G = 2'd0;
    localparam [1:0] KIND_V = 2'd1;
    localparam [1:0] KIND_N = 2'd2;
    localparam [1:0] PAIR_CURRENT  = 2'd0;
    localparam [1:0] PAIR_NEXT     = 2'd1;
    localparam [1:0] PAIR_PREVIOUS = 2'd2;

    // Stop elaboration for an unsupported MAC count
    generate
        if (MAC_UNITS != 1 && MAC_UNITS != 2) begin : unsupported
            epc_tile_mac_units_must_be_1_or_2 stop ();
        end
    endgenerate

    assign scan_out = 12'd0;

    // Register the reset
    reg reset;
    reg active_q;

    always @(posedge clk) begin
        reset <= ~rst_n;
    end

    // Capture the broadcast bus. The input valids take the reset from the
    // pin, so that an operation in the first cycle after reset is kept.
    reg         bcast_valid_q;
    reg [15:0]  op_hot;
    reg [3:0]   idx_q;
    reg [3:0]   sel_q;
    reg [127:0] data_q;
    reg [3:0]   index_q;
    wire clk_bcast;

    epc_clock_gate bcast_gate (
        .clk         (clk),
        .enable      (~rst_n | reset | bcast_valid | bcast_valid_q),
        .test_enable (scan_en),
        .gated_clk   (clk_bcast)
    );

    always @(posedge clk_bcast) begin
        if (~rst_n) begin
            bcast_valid_q <= 1'b0;
        end else begin
            bcast_valid_q <= bcast_valid;
        end
    end

    always @(posedge clk_bcast) begin
        op_hot <= 16'd1 << bcast_op;
        idx_q <= bcast_idx;
        sel_q <= bcast_sel;
        data_q <= bcast_data;
        index_q <= tile_index;
    end

    // Capture the ring input
    reg        ring_valid_q;
    reg [3:0]  ring_idx_q;
    reg [3:0]  ring_tag_q;
    reg [95:0] ring_data_q;
    wire clk_ring_in;

    epc_clock_gate ring_in_gate (
        .clk         (clk),
        .enable      (~rst_n | reset | (active_q & ring_in_valid) | ring_valid_q),
        .test_enable (scan_en),
        .gated_clk   (clk_ring_in)
    );

    always @(posedge clk_ring_in) begin
        if (~rst_n) begin
            ring_valid_q <= 1'b0;
        end else begin
            ring_valid_q <= active_q & ring_in_valid;
        end
    end

    always @(posedge clk_ring_in) begin
        ring_idx_q <= ring_in_idx;
        ring_tag_q <= ring_in_tag;
        ring_data_q <= ring_in_data;
    end

    // Capture the partner input
    reg        pair_valid_q;
    reg [95:0] pair_data_q;
    wire clk_pair_in;

    epc_clock_gate pair_in_gate (
        .clk         (clk),
        .enable      (~rst_n | reset | (active_q & pair_in_valid) | pair_valid_q),
        .test_enable (scan_en),
        .gated_clk   (clk_pair_in)
    );

    always @(posedge clk_pair_in) begin
        if (~rst_n) begin
            pair_valid_q <= 1'b0;
        end else begin
            pair_valid_q <= active_q & pair_in_valid;
        end
    end

    always @(posedge clk_pair_in) begin
        pair_data_q <= pair_in_data;
    end

    // Root clock gate, opened by work in flight or arriving. The enable is
    // held in two flops, so that the one behind the input pins stays short.
    reg  root_busy;
    reg  root_arrival;
    wire busy;
    wire clk_root;
    wire config_arriving = bcast_valid & (bcast_op == OP_CONFIG);
    wire work_arriving = active_q & (bcast_valid | ring_in_valid | pair_in_valid);

    always @(posedge clk) begin
        root_busy <= ~rst_n | busy;
        root_arrival <= config_arriving | work_arriving;
    end

    epc_clock_gate root_gate (
        .clk         (clk),
        .enable      (root_busy | root_arrival),
        .test_enable (scan_en),
        .gated_clk   (clk_root)
    );

    // Operation in the broadcast register, decoded as it was captured
    wire run = bcast_valid_q & active_q;
    wire op_config = bcast_valid_q & op_hot[OP_CONFIG];
    wire op_gram = run & op_hot[OP_GRAM];
    wire op_uadd = run & op_hot[OP_UADD];
    wire op_read = run & op_hot[OP_READ];
    wire op_rdv = run & op_hot[OP_RDV];
    wire op_maxc = run & op_hot[OP_MAXC];
    wire op_shift = run & op_hot[OP_SHIFT];
    wire op_pairs = run & op_hot[OP_PAIRS];
    wire op_apply = run & op_hot[OP_APPLY];
    wire op_turn = run & op_hot[OP_TURN];
    wire op_vload = run & op_hot[OP_VLOAD];
    wire op_dload = run & op_hot[OP_DLOAD];
    wire op_yacc = run & op_hot[OP_YACC];
    wire op_pacc = run & op_hot[OP_PACC];
    wire op_rdy = run & op_hot[OP_RDY];

    // Configuration from CONFIG
    wire [4:0] config_width = data_q[4:0];
    wire [4:0] position = {1'b0, index_q[2:0], index_q[3]};
    wire [3:0] config_tag = index_q[3] ? ({1'b0, index_q[2:0]} + config_width[4:1]) : index_q;
    wire       config_keep = (index_q == 4'd0) | (config_width == 5'd2);

    wire clk_config;

    epc_clock_gate config_gate (
        .clk         (clk_root),
        .enable      (reset | op_config),
        .test_enable (scan_en),
        .gated_clk   (clk_config)
    );

    reg [4:0] width_q;
    reg       keep_q;

    always @(posedge clk_config) begin
        if (reset) begin
            active_q <= 1'b0;
        end else begin
            active_q <= position < config_width;
        end
    end

    always @(posedge clk_config) begin
        width_q <= config_width;
        keep_q <= config_keep;
    end

    // Column tag, committed by CONFIG and TURN
    reg  [3:0] tag_q;
    reg  [3:0] tag_pending;
    wire       ring_write = ring_valid_q & ~keep_q;
    wire       turn_commit = op_turn & ~keep_q;
    wire       clk_tag;
    wire       clk_pending;

    epc_clock_gate tag_gate (
        .clk         (clk_root),
        .enable      (reset | op_config | turn_commit),
        .test_enable (scan_en),
        .gated_clk   (clk_tag)
    );

    epc_clock_gate pending_gate (
        .clk         (clk_root),
        .enable      (reset | ring_write),
        .test_enable (scan_en),
        .gated_clk   (clk_pending)
    );

    always @(posedge clk_tag) begin
        tag_q <= op_config ? config_tag : tag_pending;
    end

    always @(posedge clk_pending) begin
        tag_pending <= ring_tag_q;
    end

    // Own pair coefficients from PAIRS
    wire [2:0] own_pair = index_q[2:0];
    wire       top = ~index_q[3];
    wire       pairs_low = op_pairs & (idx_q[2:0] == own_pair);
    wire       pairs_high = op_pairs & (idx_q[2:0] + 3'd1 == own_pair);
    wire       clk_own_coef;

    epc_clock_gate own_coef_gate (
        .clk         (clk_root),
        .enable      (reset | pairs_low | pairs_high),
        .test_enable (scan_en),
        .gated_clk   (clk_own_coef)
    );

    reg [59:0] own_coef;

    always @(posedge clk_own_coef) begin
        own_coef <= pairs_low ? data_q[59:0] : data_q[123:64];
    end

    // Inverse eigenvalue from DLOAD
    wire       dload_hit = op_dload & (tag_q[3:2] == sel_q[1:0]);
    wire       clk_inverse;
    reg [30:0] inverse;

    epc_clock_gate inverse_gate (
        .clk         (clk_root),
        .enable      (reset | dload_hit),
        .test_enable (scan_en),
        .gated_clk   (clk_inverse)
    );

    always @(posedge clk_inverse) begin
        inverse <= data_q[32*tag_q[1:0] +: 31];
    end

    // Own channel entries for GRAM
    wire        gram_fill = idx_q == 4'd15;
    wire        gram_capture;
    wire [31:0] gram_upper;
    wire        gram_advance = op_gram & (sel_q == 4'd0);

    generate
        if (MAC_UNITS == 2) begin : gram_two
            assign gram_capture = op_gram & (tag_q[3:1] == sel_q[2:0]);
            assign gram_upper = tag_q[0] ? data_q[127:96] : data_q[95:64];
        end else begin : gram_one
            assign gram_capture = op_gram & (tag_q == sel_q);
            assign gram_upper = data_q[95:64];
        end
    endgenerate

    wire       clk_own_next;
    wire       clk_own_current;
    reg [31:0] own_next;
    reg [31:0] own_current;

    epc_clock_gate own_next_gate (
        .clk         (clk_root),
        .enable      (reset | gram_capture),
        .test_enable (scan_en),
        .gated_clk   (clk_own_next)
    );

    epc_clock_gate own_current_gate (
        .clk         (clk_root),
        .enable      (reset | gram_advance),
        .test_enable (scan_en),
        .gated_clk   (clk_own_current)
    );

    always @(posedge clk_own_next) begin
        own_next <= gram_upper;
    end

    always @(posedge clk_own_current) begin
        own_current <= own_next;
    end

    wire [31:0] gram_own = (sel_q == 4'd0) ? own_next : own_current;

    // First-term flags of the Y and P sums
    reg y_first;
    reg p_first;

    always @(posedge clk_root) begin
        if (reset | op_config) begin
            y_first <= 1'b1;
            p_first <= 1'b1;
        end else begin
            if (op_yacc) begin
                y_first <= sel_q[0];
            end
            if (op_pacc) begin
                p_first <= sel_q[0];
            end
        end
    end

    // Forming Y waits five cycles for the last term of t
    reg [5:0] yform_delay;

    always @(posedge clk_root) begin
        if (reset) begin
            yform_delay <= 6'd0;
        end else begin
            yform_delay <= {yform_delay[4:0], op_yacc & sel_q[0]};
        end
    end

    // Walker for MAXC and SHIFT
    reg       walk_active;
    reg       walk_shift;
    reg [3:0] walk_count;
    reg [5:0] walk_amount;
    wire      walk_start = op_maxc | op_shift;

    always @(posedge clk_root) begin
        if (reset) begin
            walk_active <= 1'b0;
        end else if (walk_start) begin
            walk_active <= 1'b1;
        end else if (walk_count == 4'd15) begin
            walk_active <= 1'b0;
        end
    end

    always @(posedge clk_root) begin
        if (walk_start) begin
            walk_shift <= op_shift;
            walk_amount <= data_q[5:0];
            walk_count <= 4'd1;
        end else begin
            walk_count <= walk_count + 4'd1;
        end
    end

    wire       walk_read = walk_start | walk_active;
    wire [3:0] walk_entry = walk_start ? 4'd0 : walk_count;

    // APPLY window, continued for one more window after a single row pair
    reg        virtual_active;
    reg [3:0]  virtual_step;
    wire       apply_end = op_apply & (sel_q == LAST_STEP);

    always @(posedge clk_root) begin
        if (reset) begin
            virtual_active <= 1'b0;
        end else if (apply_end & (idx_q == 4'd0) & ~data_q[80]) begin
            virtual_active <= 1'b1;
        end else if (virtual_step == LAST_STEP) begin
            virtual_active <= 1'b0;
        end
    end

    always @(posedge clk_root) begin
        if (apply_end) begin
            virtual_step <= 4'd0;
        end else begin
            virtual_step <= virtual_step + 4'd1;
        end
    end

    // Row pair of the previous APPLY
    wire       clk_previous;
    reg [59:0] previous_coef;
    reg [7:0]  previous_rows;
    reg        previous_parity;

    epc_clock_gate previous_gate (
        .clk         (clk_root),
        .enable      (reset | apply_end),
        .test_enable (scan_en),
        .gated_clk   (clk_previous)
    );

    always @(posedge clk_previous) begin
        previous_coef <= data_q[59:0];
        previous_rows <= data_q[71:64];
        previous_parity <= idx_q[0];
    end

    // Look up the micro-schedule
    wire [MAC_UNITS-1:0]   op_valid;
    wire [2*MAC_UNITS-1:0] op_kind;
    wire [MAC_UNITS-1:0]   op_role;
    wire [MAC_UNITS-1:0]   op_second;
    wire [2*MAC_UNITS-1:0] op_pair;
    wire [MAC_UNITS-1:0]   op_slot;
    wire [MAC_UNITS-1:0]   op_direct;
    wire [MAC_UNITS-1:0]   op_forward;
    wire                   send;
    wire                   send_role;
    wire                   send_next;
    wire                   load_p;
    wire                   load_q;

    epc_tile_schedule #(
        .MAC_UNITS (MAC_UNITS)
    ) schedule (
        .step       (op_apply ? sel_q : virtual_step),
        .current    (op_apply),
        .first      (idx_q == 4'd0),
        .last       (~op_apply | ~data_q[80]),
        .previous   ((op_apply & (idx_q != 4'd0)) | virtual_active),
        .op_valid   (op_valid),
        .op_kind    (op_kind),
        .op_role    (op_role),
        .op_second  (op_second),
        .op_pair    (op_pair),
        .op_slot    (op_slot),
        .op_direct  (op_direct),
        .op_forward (op_forward),
        .send       (send),
        .send_role  (send_role),
        .send_next  (send_next),
        .load_p     (load_p),
        .load_q     (load_q)
    );

    // Rows sent to the partner
    wire [3:0] send_row = send_next ? (send_role ? data_q[79:76] : data_q[75:72]) : (send_role ? data_q[71:68] : data_q[67:64]);

    // Column read port A: sends, walks and single-row reads
    reg  [3:0] read_a_entry;
    wire [3:0] read_lo = data_q[4*index_q +: 4];
    wire [3:0] read_hi = data_q[64 + 4*index_q +: 4];

    always @(*) begin
        if (walk_read) begin
            read_a_entry = walk_entry;
        end else if (op_apply) begin
            read_a_entry = send_row;
        end else if (op_read) begin
            read_a_entry = read_lo;
        end else begin
            read_a_entry = idx_q;
        end
    end

    wire [95:0] read_a_data;
    wire [63:0] read_b_data;
    wire [63:0] read_a_gram = read_a_data[63:0];
    wire [31:0] read_a_vector = read_a_data[95:64];

    // Operand B of YACC (V[idx]) and PACC (row of V held in G[idx])
    wire [41:0] yacc_b = {{4{read_a_vector[31]}}, read_a_vector[31:16], 1'b0, {4{read_a_vector[15]}}, read_a_vector[15:0], 1'b0};
    wire [41:0] pacc_b = {read_a_gram[51:32], 1'b0, read_a_gram[19:0], 1'b0};

    // Second half of YACC and PACC on a single unit
    wire        half_pending;
    wire        half_pacc;
    wire        half_first;
    wire        half_last;
    wire [63:0] half_a;
    wire [41:0] half_b;

    generate
        if (MAC_UNITS == 1) begin : half_one
            reg        pending_q;
            reg        pacc_q;
            reg        first_q;
            reg        last_q;
            reg [63:0] a_q;
            reg [41:0] b_q;
            wire       clk_half;

            epc_clock_gate half_gate (
                .clk         (clk_root),
                .enable      (reset | op_yacc | op_pacc | pending_q),
                .test_enable (scan_en),
                .gated_clk   (clk_half)
            );

            always @(posedge clk_half) begin
                if (reset) begin
                    pending_q <= 1'b0;
                end else begin
                    pending_q <= op_yacc | op_pacc;
                end
            end

            always @(posedge clk_half) begin
                pacc_q <= op_pacc;
                first_q <= op_yacc ? y_first : p_first;
                last_q <= sel_q[0];
                a_q <= op_pacc ? data_q[127:64] : {32'd0, data_q[63:32]};
                b_q <= op_pacc ? pacc_b : yacc_b;
            end

            assign half_pending = pending_q;
            assign half_pacc = pacc_q;
            assign half_first = first_q;
            assign half_last = last_q;
            assign half_a = a_q;
            assign half_b = b_q;
        end else begin : half_none
            assign half_pending = 1'b0;
            assign half_pacc = 1'b0;
            assign half_first = 1'b0;
            assign half_last = 1'b0;
            assign half_a = 64'd0;
            assign half_b = 42'd0;
        end
    endgenerate

    // Y holding register halves
    reg [63:0] y_hold_low;
    reg [63:0] y_hold_high;

    // Partner and own row buffers
    wire       send_p = send & ~send_role;
    wire       send_q = send & send_role;
    wire       clk_own_p;
    wire       clk_own_q;
    wire       clk_other_p;
    wire       clk_other_q;
    reg [95:0] own_p;
    reg [95:0] own_q;
    reg [31:0] other_p;
    reg [31:0] other_q;

    epc_clock_gate own_p_gate (
        .clk         (clk_root),
        .enable      (reset | send_p),
        .test_enable (scan_en),
        .gated_clk   (clk_own_p)
    );

    epc_clock_gate own_q_gate (
        .clk         (clk_root),
        .enable      (reset | send_q),
        .test_enable (scan_en),
        .gated_clk   (clk_own_q)
    );

    epc_clock_gate other_p_gate (
        .clk         (clk_root),
        .enable      (reset | load_p),
        .test_enable (scan_en),
        .gated_clk   (clk_other_p)
    );

    epc_clock_gate other_q_gate (
        .clk         (clk_root),
        .enable      (reset | load_q),
        .test_enable (scan_en),
        .gated_clk   (clk_other_q)
    );

    always @(posedge clk_own_p) begin
        own_p <= read_a_data;
    end

    always @(posedge clk_own_q) begin
        own_q <= read_a_data;
    end

    always @(posedge clk_other_p) begin
        other_p <= pair_data_q[95:64];
    end

    always @(posedge clk_other_q) begin
        other_q <= pair_data_q[95:64];
    end

    // Column-rotated entries and finished eigenvector entries
    reg [63:0] x_p_even;
    reg [63:0] x_p_odd;
    reg [63:0] x_q;
    reg [31:0] v_p_even;
    reg [31:0] v_p_odd;
    reg [31:0] v_q;


    // MAC results
    wire [MAC_UNITS-1:0]           mac_base_valid;
    wire [TAG_WIDTH*MAC_UNITS-1:0] mac_base_tag;
    wire [MAC_UNITS-1:0]           mac_result_valid;
    wire [TAG_WIDTH*MAC_UNITS-1:0] mac_result_tag;
    wire [32*MAC_UNITS-1:0]        mac_result_real;
    wire [32*MAC_UNITS-1:0]        mac_result_imag;
    wire [16*MAC_UNITS-1:0]        mac_vector_real;
    wire [16*MAC_UNITS-1:0]        mac_vector_imag;
    wire [32*MAC_UNITS-1:0]        mac_slot0_real;
    wire [32*MAC_UNITS-1:0]        mac_slot0_imag;
    wire [32*MAC_UNITS-1:0]        mac_slot1_real;
    wire [32*MAC_UNITS-1:0]        mac_slot1_imag;
    wire [MAC_UNITS-1:0]           mac_busy;
    wire [4*MAC_UNITS-1:0]         base_entry;
    wire [64*MAC_UNITS-1:0]        base_data;

    genvar u;
    generate
        for (u = 0; u < MAC_UNITS; u = u + 1) begin : unit

            localparam [0:0] UNIT_BIT = (u % 2 == 1) ? 1'b1 : 1'b0;

            // Schedule fields of this unit
            wire [1:0]  kind = op_kind[2*u +: 2];
            wire [1:0]  pair = op_pair[2*u +: 2];
            wire        role = op_role[u];
            wire        second = op_second[u];
            wire        parity = (pair == PAIR_CURRENT) ? idx_q[0] : ((pair == PAIR_NEXT) ? ~idx_q[0] : previous_parity);
            wire [59:0] row_coef = (pair == PAIR_PREVIOUS) ? previous_coef : data_q[59:0];
            wire [7:0]  rows = (pair == PAIR_PREVIOUS) ? previous_rows : data_q[71:64];
            wire [3:0]  row = role ? rows[7:4] : rows[3:0];

            // Operand A of an APPLY step
            wire [63:0] x_own = role ? x_q : (parity ? x_p_odd : x_p_even);
            wire [63:0] x_other = role ? (parity ? x_p_odd : x_p_even) : x_q;
            wire [95:0] own_row = op_direct[u] ? read_a_data : (role ? own_q : own_p);
            wire [31:0] other_vector = op_direct[u] ? pair_data_q[95:64] : (role ? other_q : other_p);
            wire [31:0] apply_vector = second ? other_vector : own_row[95:64];
            wire [63:0] apply_vector_scaled = {{8{apply_vector[31]}}, apply_vector[31:16], 8'd0, {8{apply_vector[15]}}, apply_vector[15:0], 8'd0};
            reg  [63:0] apply_a;

            always @(*) begin
                case (kind)
                    KIND_G: apply_a = second ? pair_data_q[63:0] : own_row[63:0];
                    KIND_V: apply_a = apply_vector_scaled;
                    default: apply_a = second ? x_other : x_own;
                endcase
            end

            // Operand B of an APPLY step
            wire [59:0] coef = (kind == KIND_N) ? row_coef : own_coef;
            wire [39:0] apply_b = second ? coef[59:20] : {20'd0, coef[19:0]};
            wire        apply_negate_real = second & ((kind == KIND_N) ? ~role : top);
            wire        apply_negate_imag = second & (kind == KIND_N);

            // Destination of an APPLY step
            reg [2:0] apply_dest;

            always @(*) begin
                if (~second) begin
                    apply_dest = DEST_NONE;
                end else if (kind == KIND_G) begin
                    apply_dest = DEST_X;
                end else if (kind == KIND_V) begin
                    apply_dest = DEST_VHOLD;
                end else begin
                    apply_dest = DEST_RING;
                end
            end

            // Operands of the other MAC operations
            wire [31:0] lane = data_q[32*u +: 32];
            wire [63:0] y_lane = data_q[64*u +: 64];
            wire [3:0]  gram_entry = (MAC_UNITS == 1) ? sel_q : {sel_q[2:0], UNIT_BIT};
            wire        uadd_mine = (tag_q == sel_q) | (tag_q == sel_q + 4'd1);
            wire        uadd_unit = (MAC_UNITS == 1) | (idx_q[0] == UNIT_BIT);
            wire [63:0] uadd_value = (tag_q == sel_q) ? data_q[63:0] : data_q[127:64];
            wire [41:0] lane_b = {{4{gram_own[31]}}, gram_own[31:16], 1'b0, {4{gram_own[15]}}, gram_own[15:0], 1'b0};
            wire [63:0] lane_a = {{16{lane[31]}}, lane[31:16], {16{lane[15]}}, lane[15:0]};
            wire [63:0] half_lane_a = {{16{half_a[31]}}, half_a[31:16], {16{half_a[15]}}, half_a[15:0]};
            wire        y_half = (MAC_UNITS == 1) ? 1'b0 : UNIT_BIT;

            // Y from t, recoding t directly as t rounded to 20 bits
            wire        yform_slot = (MAC_UNITS == 1) & yform_delay[5];
            wire        yform = yform_delay[4] | yform_slot;
            wire        yform_half = (MAC_UNITS == 1) ? yform_slot : UNIT_BIT;
            wire [31:0] t_real = yform_slot ? mac_slot1_real[32*u +: 32] : mac_slot0_real[32*u +: 32];
            wire [31:0] t_imag = yform_slot ? mac_slot1_imag[32*u +: 32] : mac_slot0_imag[32*u +: 32];
            wire [20:0] t20_real;
            wire [20:0] t20_imag;

            epc_tile_round20 round_real (
                .value   (t_real),
                .recoded (t20_real)
            );

            epc_tile_round20 round_imag (
                .value   (t_imag),
                .recoded (t20_imag)
            );

            // Select the operation for this unit
            reg                 issue;
            reg [63:0]          a;
            reg [41:0]          b;
            reg                 conjugate_a;
            reg                 negate_b_real;
            reg                 negate_b_imag;
            reg [1:0]           shift;
            reg                 format;
            reg [1:0]           addend;
            reg                 slot;
            reg [TAG_WIDTH-1:0] tag;

            always @(*) begin
                issue = 1'b0;
                a = 64'd0;
                b = 42'd0;
                conjugate_a = 1'b0;
                negate_b_real = 1'b0;
                negate_b_imag = 1'b0;
                shift = SHIFT_18;
                format = 1'b0;
                addend = ADDEND_ZERO;
                slot = 1'b0;
                tag = {TAG_WIDTH{1'b0}};
                if (yform) begin
                    issue = 1'b1;
                    a = {32'd0, 1'b0, inverse};
                    b = {t20_imag, t20_real};
                    shift = SHIFT_10;
                    slot = yform_slot;
                    tag = {yform_half, 3'd0, 4'd0, DEST_YWORD};
                end else if (half_pending) begin
                    issue = 1'b1;
                    b = half_b;
                    addend = half_first ? ADDEND_ZERO : ADDEND_CHAIN;
                    slot = 1'b1;
                    if (half_pacc) begin
                        a = half_a;
                        negate_b_imag = 1'b1;
                        shift = SHIFT_15;
                        format = half_last;
                        tag = {1'b1, 3'd0, 4'd0, half_last ? DEST_YSHORT : DEST_NONE};
                    end else begin
                        a = half_lane_a;
                        shift = SHIFT_7;
                    end
                end else if (op_gram & ~gram_fill) begin
                    issue = 1'b1;
                    a = lane_a;
                    b = lane_b;
                    conjugate_a = 1'b1;
                    shift = SHIFT_7;
                    addend = ADDEND_BASE;
                    tag = {4'd0, gram_entry, DEST_GRAM};
                end else if (op_uadd & uadd_mine & uadd_unit) begin
                    issue = 1'b1;
                    a = uadd_value;
                    b = {21'd0, 20'h40000, 1'b0};
                    shift = SHIFT_18;
                    addend = ADDEND_BASE;
                    tag = {4'd0, idx_q, DEST_UADD};
                end else if (op_yacc) begin
                    issue = 1'b1;
                    a = lane_a;
                    b = yacc_b;
                    shift = SHIFT_7;
                    addend = y_first ? ADDEND_ZERO : ADDEND_CHAIN;
                end else if (op_pacc) begin
                    issue = 1'b1;
                    a = y_lane;
                    b = pacc_b;
                    negate_b_imag = 1'b1;
                    shift = SHIFT_15;
                    format = sel_q[0];
                    addend = p_first ? ADDEND_ZERO : ADDEND_CHAIN;
                    tag = {y_half, 3'd0, 4'd0, sel_q[0] ? DEST_YSHORT : DEST_NONE};
                end else if (op_valid[u]) begin
                    issue = 1'b1;
                    a = apply_a;
                    b = {apply_b[39:20], 1'b0, apply_b[19:0], 1'b0};
                    negate_b_real = apply_negate_real;
                    negate_b_imag = apply_negate_imag;
                    shift = SHIFT_18;
                    format = (kind == KIND_V) & second;
                    addend = second ? ADDEND_CHAIN : ADDEND_ZERO;
                    slot = op_slot[u];
                    tag = {1'b0, op_forward[u], parity, role, row, apply_dest};
                end
            end

            // Base entry for GRAM and UADD, read the cycle before the sum
            wire [TAG_WIDTH-1:0] base_tag = mac_base_tag[TAG_WIDTH*u +: TAG_WIDTH];
            wire                 base_load = mac_base_valid[u] & ((base_tag[2:0] == DEST_GRAM) | (base_tag[2:0] == DEST_UADD));
            wire                 clk_base;
            reg  [63:0]          base_q;

            assign base_entry[4*u +: 4] = base_tag[6:3];

            epc_clock_gate base_gate (
                .clk         (clk_root),
                .enable      (reset | base_load),
                .test_enable (scan_en),
                .gated_clk   (clk_base)
            );

            always @(posedge clk_base) begin
                base_q <= base_data[64*u +: 64];
            end

            epc_tile_mac #(
                .TAG_WIDTH (TAG_WIDTH)
            ) mac (
                .clk           (clk_root),
                .reset         (reset),
                .scan_enable   (scan_en),
                .issue         (issue),
                .a_real        (a[31:0]),
                .a_imag        (a[63:32]),
                .b_real        (b[20:1]),
                .b_imag        (b[41:22]),
                .b_real_round  (b[0]),
                .b_imag_round  (b[21]),
                .conjugate_a   (conjugate_a),
                .negate_b_real (negate_b_real),
                .negate_b_imag (negate_b_imag),
                .shift_select  (shift),
                .vector_format (format),
                .addend_select (addend),
                .slot          (slot),
                .tag           (tag),
                .base_valid    (mac_base_valid[u]),
                .base_tag      (mac_base_tag[TAG_WIDTH*u +: TAG_WIDTH]),
                .base_real     (base_q[31:0]),
                .base_imag     (base_q[63:32]),
                .result_valid  (mac_result_valid[u]),
                .result_tag    (mac_result_tag[TAG_WIDTH*u +: TAG_WIDTH]),
                .result_real   (mac_result_real[32*u +: 32]),
                .result_imag   (mac_result_imag[32*u +: 32]),
                .vector_real   (mac_vector_real[16*u +: 16]),
                .vector_imag   (mac_vector_imag[16*u +: 16]),
                .slot0_real    (mac_slot0_real[32*u +: 32]),
                .slot0_imag    (mac_slot0_imag[32*u +: 32]),
                .slot1_real    (mac_slot1_real[32*u +: 32]),
                .slot1_imag    (mac_slot1_imag[32*u +: 32]),
                .busy          (mac_busy[u])
            );

        end
    endgenerate

    // Y or P as each unit would write it
    wire [64*MAC_UNITS-1:0] y_word;

    generate
        for (u = 0; u < MAC_UNITS; u = u + 1) begin : y_format
            wire short = mac_result_tag[TAG_WIDTH*u +: 3] == DEST_YSHORT;
            assign y_word[64*u +: 64] = short ? {32'd0, mac_vector_imag[16*u +: 16], mac_vector_real[16*u +: 16]} : {mac_result_imag[32*u +: 32], mac_result_real[32*u +: 32]};
        end
    endgenerate

    // Sort the MAC results by destination
    reg [MAC_UNITS-1:0]    gram_unit_write;
    reg [4*MAC_UNITS-1:0]  gram_unit_entry;
    reg [64*MAC_UNITS-1:0] gram_unit_data;
    reg                    uadd_done;
    reg [63:0]             uadd_sum;
    reg [2:0]              x_write;
    reg [63:0]             x_data;
    reg [2:0]              v_write;
    reg [31:0]             v_data;
    reg                    ring_fire;
    reg [3:0]              ring_row;
    reg [63:0]             ring_gram;
    reg                    ring_forward;
    reg                    ring_role;
    reg                    ring_parity;
    reg [31:0]             ring_vector_forward;
    reg [1:0]              y_write;
    reg [63:0]             y_data_low;
    reg [63:0]             y_data_high;
    integer                k;

    always @(*) begin
        gram_unit_write = {MAC_UNITS{1'b0}};
        gram_unit_entry = {4*MAC_UNITS{1'b0}};
        gram_unit_data = {64*MAC_UNITS{1'b0}};
        uadd_done = 1'b0;
        uadd_sum = 64'd0;
        x_write = 3'd0;
        x_data = 64'd0;
        v_write = 3'd0;
        v_data = 32'd0;
        ring_fire = 1'b0;
        ring_row = 4'd0;
        ring_gram = 64'd0;
        ring_forward = 1'b0;
        ring_role = 1'b0;
        ring_parity = 1'b0;
        ring_vector_forward = 32'd0;
        y_write = 2'd0;
        y_data_low = 64'd0;
        y_data_high = 64'd0;
        for (k = 0; k < MAC_UNITS; k = k + 1) begin
            if (mac_result_valid[k]) begin
                case (mac_result_tag[TAG_WIDTH*k +: 3])
                    DEST_GRAM, DEST_UADD: begin
                        gram_unit_write[k] = 1'b1;
                        gram_unit_entry[4*k +: 4] = mac_result_tag[TAG_WIDTH*k+3 +: 4];
                        gram_unit_data[64*k +: 64] = {mac_result_imag[32*k +: 32], mac_result_real[32*k +: 32]};
                        if (mac_result_tag[TAG_WIDTH*k +: 3] == DEST_UADD) begin
                            uadd_done = 1'b1;
                            uadd_sum = {mac_result_imag[32*k +: 32], mac_result_real[32*k +: 32]};
                        end
                    end
                    DEST_X: begin
                        x_write = x_write | (mac_result_tag[TAG_WIDTH*k+7] ? 3'b100 : (mac_result_tag[TAG_WIDTH*k+8] ? 3'b010 : 3'b001));
                        x_data = {mac_result_imag[32*k +: 32], mac_result_real[32*k +: 32]};
                    end
                    DEST_VHOLD: begin
                        v_write = v_write | (mac_result_tag[TAG_WIDTH*k+7] ? 3'b100 : (mac_result_tag[TAG_WIDTH*k+8] ? 3'b010 : 3'b001));
                        v_data = {mac_vector_imag[16*k +: 16], mac_vector_real[16*k +: 16]};
                    end
                    DEST_RING: begin
                        ring_fire = 1'b1;
                        ring_row = mac_result_tag[TAG_WIDTH*k+3 +: 4];
                        ring_gram = {mac_result_imag[32*k +: 32], mac_result_real[32*k +: 32]};
                        ring_role = mac_result_tag[TAG_WIDTH*k+7];
                        ring_parity = mac_result_tag[TAG_WIDTH*k+8];
                        ring_forward = mac_result_tag[TAG_WIDTH*k+9];
                        ring_vector_forward = {mac_vector_imag[16*((k+1)%MAC_UNITS) +: 16], mac_vector_real[16*((k+1)%MAC_UNITS) +: 16]};
                    end
                    DEST_YWORD, DEST_YSHORT: begin
                        if (mac_result_tag[TAG_WIDTH*k+10]) begin
                            y_write[1] = 1'b1;
                            y_data_high = y_word[64*k +: 64];
                        end else begin
                            y_write[0] = 1'b1;
                            y_data_low = y_word[64*k +: 64];
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // Column-rotated entries and finished eigenvector entries
    wire clk_x_p_even;
    wire clk_x_p_odd;
    wire clk_x_q;
    wire clk_v_p_even;
    wire clk_v_p_odd;
    wire clk_v_q;

    epc_clock_gate x_p_even_gate (
        .clk         (clk_root),
        .enable      (reset | x_write[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_x_p_even)
    );

    epc_clock_gate x_p_odd_gate (
        .clk         (clk_root),
        .enable      (reset | x_write[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_x_p_odd)
    );

    epc_clock_gate x_q_gate (
        .clk         (clk_root),
        .enable      (reset | x_write[2]),
        .test_enable (scan_en),
        .gated_clk   (clk_x_q)
    );

    epc_clock_gate v_p_even_gate (
        .clk         (clk_root),
        .enable      (reset | v_write[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_v_p_even)
    );

    epc_clock_gate v_p_odd_gate (
        .clk         (clk_root),
        .enable      (reset | v_write[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_v_p_odd)
    );

    epc_clock_gate v_q_gate (
        .clk         (clk_root),
        .enable      (reset | v_write[2]),
        .test_enable (scan_en),
        .gated_clk   (clk_v_q)
    );

    always @(posedge clk_x_p_even) begin
        x_p_even <= x_data;
    end

    always @(posedge clk_x_p_odd) begin
        x_p_odd <= x_data;
    end

    always @(posedge clk_x_q) begin
        x_q <= x_data;
    end

    always @(posedge clk_v_p_even) begin
        v_p_even <= v_data;
    end

    always @(posedge clk_v_p_odd) begin
        v_p_odd <= v_data;
    end

    always @(posedge clk_v_q) begin
        v_q <= v_data;
    end

    // Ring output, assembled as the last term of a row completes. The
    // output registers are gated straight from clk, like the input
    // registers, so that all port registers share one clock depth, and they
    // drive nothing but their ports: each valid has a copy for the tile.
    wire [31:0] ring_vector = ring_forward ? ring_vector_forward : (ring_role ? v_q : (ring_parity ? v_p_odd : v_p_even));
    wire        clk_ring_out;
    reg         ring_out_valid_q;
    reg         ring_out_busy;
    reg [3:0]   ring_out_idx_q;
    reg [3:0]   ring_out_tag_q;
    reg [95:0]  ring_out_data_q;

    epc_clock_gate ring_out_gate (
        .clk         (clk),
        .enable      (reset | ring_fire | ring_out_busy),
        .test_enable (scan_en),
        .gated_clk   (clk_ring_out)
    );

    always @(posedge clk_ring_out) begin
        if (reset) begin
            ring_out_valid_q <= 1'b0;
            ring_out_busy <= 1'b0;
        end else begin
            ring_out_valid_q <= ring_fire;
            ring_out_busy <= ring_fire;
        end
    end

    always @(posedge clk_ring_out) begin
        if (ring_fire) begin
            ring_out_idx_q <= ring_row;
            ring_out_tag_q <= tag_q;
            ring_out_data_q <= {ring_vector, ring_gram};
        end
    end

    // A column that stays in this tile takes its ring word back from a copy,
    // which keeps the port registers free of internal loads
    wire        keep_fire = ring_fire & keep_q;
    wire        clk_keep;
    reg         keep_valid_q;
    reg [3:0]   keep_idx_q;
    reg [95:0]  keep_data_q;

    epc_clock_gate keep_gate (
        .clk         (clk_root),
        .enable      (reset | keep_fire | keep_valid_q),
        .test_enable (scan_en),
        .gated_clk   (clk_keep)
    );

    always @(posedge clk_keep) begin
        if (reset) begin
            keep_valid_q <= 1'b0;
        end else begin
            keep_valid_q <= keep_fire;
        end
    end

    always @(posedge clk_keep) begin
        if (keep_fire) begin
            keep_idx_q <= ring_row;
            keep_data_q <= {ring_vector, ring_gram};
        end
    end

    assign ring_out_valid = ring_out_valid_q;
    assign ring_out_idx = ring_out_idx_q;
    assign ring_out_tag = ring_out_tag_q;
    assign ring_out_data = ring_out_data_q;

    // Partner output
    wire        clk_pair_out;
    reg         pair_out_valid_q;
    reg         pair_out_busy;
    reg [3:0]   pair_out_idx_q;
    reg [95:0]  pair_out_data_q;

    epc_clock_gate pair_out_gate (
        .clk         (clk),
        .enable      (reset | send | pair_out_busy),
        .test_enable (scan_en),
        .gated_clk   (clk_pair_out)
    );

    always @(posedge clk_pair_out) begin
        if (reset) begin
            pair_out_valid_q <= 1'b0;
            pair_out_busy <= 1'b0;
        end else begin
            pair_out_valid_q <= send;
            pair_out_busy <= send;
        end
    end

    always @(posedge clk_pair_out) begin
        if (send) begin
            pair_out_idx_q <= send_row;
            pair_out_data_q <= read_a_data;
        end
    end

    assign pair_out_valid = pair_out_valid_q;
    assign pair_out_idx = pair_out_idx_q;
    assign pair_out_data = pair_out_data_q;

    // Scale one entry for SHIFT, read and written back in the same cycle
    wire [31:0] scaled_real;
    wire [31:0] scaled_imag;
    wire [5:0]  shift_amount = walk_start ? data_q[5:0] : walk_amount;
    wire        shift_write = walk_start ? op_shift : (walk_active & walk_shift);
    wire        maxc_read = walk_start ? op_maxc : (walk_active & ~walk_shift);

    epc_tile_scaler scale_real (
        .value  (read_a_gram[31:0]),
        .shift  (shift_amount),
        .scaled (scaled_real)
    );

    epc_tile_scaler scale_imag (
        .value  (read_a_gram[63:32]),
        .shift  (shift_amount),
        .scaled (scaled_imag)
    );

    // Walk for MAXC: one entry read per cycle, compared in the next
    reg        walk_valid_q;
    reg [3:0]  walk_entry_q;
    reg [63:0] walk_data_q;
    reg [31:0] max_key;
    reg        maxc_done;

    always @(posedge clk_root) begin
        if (reset) begin
            walk_valid_q <= 1'b0;
            maxc_done <= 1'b0;
        end else begin
            walk_valid_q <= maxc_read;
            maxc_done <= walk_valid_q & (walk_entry_q == 4'd15);
        end
    end

    always @(posedge clk_root) begin
        if (maxc_read) begin
            walk_entry_q <= walk_entry;
            walk_data_q <= read_a_gram;
        end
    end

    // Track the largest magnitude for MAXC; a key orders magnitudes exactly
    wire [31:0] key_real = {walk_data_q[30:0] ^ {31{walk_data_q[31]}}, walk_data_q[31]};
    wire [31:0] key_imag = {walk_data_q[62:32] ^ {31{walk_data_q[63]}}, walk_data_q[63]};
    wire        counted = {1'b0, walk_entry_q} < width_q;
    wire        fresh = walk_entry_q == 4'd0;
    wire        real_over_imag = key_real > key_imag;
    wire        real_over_max = key_real > max_key;
    wire        imag_over_max = key_imag > max_key;
    reg  [31:0] max_next;

    always @(*) begin
        if (~counted) begin
            max_next = max_key;
        end else if (real_over_imag) begin
            max_next = (fresh | real_over_max) ? key_real : max_key;
        end else begin
            max_next = (fresh | imag_over_max) ? key_imag : max_key;
        end
    end

    always @(posedge clk_root) begin
        if (walk_valid_q) begin
            max_key <= max_next;
        end
    end

    // A magnitude of 2^31 is clamped to the 31-bit field
    wire        max_full = &max_key[31:1];
    wire [30:0] max_magnitude = max_key[31:1] + {30'd0, max_key[0] & ~max_full};

    // Gather output
    reg         gather_load;
    reg [127:0] gather_next;

    always @(*) begin
        gather_load = 1'b1;
        gather_next = 128'd0;
        if (op_read) begin
            gather_next = {read_b_data, read_a_gram};
        end else if (op_rdv) begin
            gather_next = {96'd0, read_a_vector};
        end else if (op_rdy) begin
            gather_next = {y_hold_high, y_hold_low};
        end else if (uadd_done) begin
            gather_next = {64'd0, uadd_sum};
        end else if (maxc_done) begin
            gather_next = {97'd0, max_magnitude};
        end else begin
            gather_load = 1'b0;
        end
    end

    wire        clk_gather;
    reg         gather_valid_q;
    reg         gather_busy;
    reg [127:0] gather_data_q;

    epc_clock_gate gather_gate (
        .clk         (clk),
        .enable      (reset | gather_load | gather_busy),
        .test_enable (scan_en),
        .gated_clk   (clk_gather)
    );

    always @(posedge clk_gather) begin
        if (reset) begin
            gather_valid_q <= 1'b0;
            gather_busy <= 1'b0;
        end else begin
            gather_valid_q <= gather_load;
            gather_busy <= gather_load;
        end
    end

    always @(posedge clk_gather) begin
        if (gather_load) begin
            gather_data_q <= gather_next;
        end
    end

    assign gather_valid = gather_valid_q;
    assign gather_data = gather_data_q;

    // Y holding register, one gate per antenna
    wire clk_y_low;
    wire clk_y_high;

    epc_clock_gate y_low_gate (
        .clk         (clk_root),
        .enable      (reset | op_config | y_write[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_y_low)
    );

    epc_clock_gate y_high_gate (
        .clk         (clk_root),
        .enable      (reset | op_config | y_write[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_y_high)
    );

    always @(posedge clk_y_low) begin
        y_hold_low <= op_config ? 64'd0 : y_data_low;
    end

    always @(posedge clk_y_high) begin
        y_hold_high <= op_config ? 64'd0 : y_data_high;
    end

    // Column writes other than the MAC ports
    wire        vload_row = op_vload & (tag_q == idx_q);
    wire        vload_column = op_vload & (tag_q[3:2] == sel_q[1:0]);
    wire        keep_write = keep_valid_q & active_q;
    wire [63:0] common_gram = op_config ? 64'd0 : (shift_write ? {scaled_imag, scaled_real} : (ring_write ? ring_data_q[63:0] : keep_data_q[63:0]));
    wire [3:0]  common_entry = shift_write ? walk_entry : (ring_write ? ring_idx_q : keep_idx_q);
    wire        common_write = shift_write | ring_write | keep_write;
    reg  [15:0] gram_write;
    reg  [255:0] gram_data;
    integer     e;

    always @(*) begin
        for (e = 0; e < 16; e = e + 1) begin
            gram_write[e] = op_config | (common_write & (common_entry == e[3:0])) | (vload_row & (sel_q[1:0] == e[3:2]));
        end
        for (e = 0; e < 4; e = e + 1) begin
            gram_data[64*e +: 64] = vload_row ? {{16{data_q[32*e+31]}}, data_q[32*e+16 +: 16], {16{data_q[32*e+15]}}, data_q[32*e +: 16]} : common_gram;
        end
    end

    wire [31:0] vload_lane = data_q[32*tag_q[1:0] +: 32];
    wire [31:0] vector_data = op_config ? 32'd0 : (vload_column ? vload_lane : (ring_write ? ring_data_q[95:64] : keep_data_q[95:64]));
    wire [3:0]  vector_entry = vload_column ? idx_q : (ring_write ? ring_idx_q : keep_idx_q);
    wire        vector_single = vload_column | ring_write | keep_write;
    reg  [15:0] vector_write;
    reg  [15:0] vector_one;

    always @(*) begin
        for (e = 0; e < 16; e = e + 1) begin
            vector_write[e] = op_config | (vector_single & (vector_entry == e[3:0]));
            vector_one[e] = op_config & data_q[5] & (config_tag == e[3:0]);
        end
    end

    epc_tile_column #(
        .MAC_UNITS (MAC_UNITS)
    ) column (
        .clk          (clk_root),
        .reset        (reset),
        .scan_enable  (scan_en),
        .unit_write   (gram_unit_write),
        .unit_entry   (gram_unit_entry),
        .unit_data    (gram_unit_data),
        .gram_write   (gram_write),
        .gram_data    (gram_data),
        .vector_write (vector_write),
        .vector_one   (vector_one),
        .vector_data  (vector_data),
        .read_a_entry (read_a_entry),
        .read_a_data  (read_a_data),
        .read_b_entry (read_hi),
        .read_b_data  (read_b_data),
        .base_entry   (base_entry),
        .base_data    (base_data)
    );

    // Keep the root clock running while anything is in flight
    wire busy_operation = bcast_valid_q & (active_q | op_hot[OP_CONFIG]);
    wire busy_compute = (|mac_busy) | walk_read | walk_valid_q | maxc_done | virtual_active | half_pending | (|yform_delay);
    wire busy_ports = gather_busy | ring_out_busy | pair_out_busy | keep_valid_q;

    assign busy = busy_operation | busy_compute | busy_ports;

endmodule
