// Tile unit testbench

`timescale 1ns / 1ps

module tile_bench;

    parameter int MAC_UNITS = 2;
    parameter int SEED = 1;

    localparam int STEPS = (12 + MAC_UNITS - 1) / MAC_UNITS;
    localparam int SPACING = (MAC_UNITS == 1) ? 2 : 1;
    localparam int READ_LATENCY = 2;
    localparam int UADD_LATENCY = 6;
    localparam int MAXC_LATENCY = 19;
    localparam int SHIFT_CYCLES = 16;
    localparam int APPLY_DRAIN = 6;
    localparam int APPLY_DRAIN_SINGLE = 9;
    localparam int Y_READY = (MAC_UNITS == 1) ? 11 : 10;
    localparam int P_READY = (MAC_UNITS == 1) ? 6 : 5;
    localparam int GRAM_READY = 4;

    localparam logic [3:0] OP_NOP = 4'd0;
    localparam logic [3:0] OP_CONFIG = 4'd1;
    localparam logic [3:0] OP_GRAM = 4'd2;
    localparam logic [3:0] OP_UADD = 4'd3;
    localparam logic [3:0] OP_READ = 4'd4;
    localparam logic [3:0] OP_RDV = 4'd5;
    localparam logic [3:0] OP_MAXC = 4'd6;
    localparam logic [3:0] OP_SHIFT = 4'd7;
    localparam logic [3:0] OP_PAIRS = 4'd8;
    localparam logic [3:0] OP_APPLY = 4'd9;
    localparam logic [3:0] OP_TURN = 4'd10;
    localparam logic [3:0] OP_VLOAD = 4'd11;
    localparam logic [3:0] OP_DLOAD = 4'd12;
    localparam logic [3:0] OP_YACC = 4'd13;
    localparam logic [3:0] OP_PACC = 4'd14;
    localparam logic [3:0] OP_RDY = 4'd15;

    typedef struct {
        longint re;
        longint im;
    } complex_t;

    // Clock, reset and cycle count
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;
    int   errors = 0;
    int   checks = 0;

    always #1 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Broadcast bus and links
    logic         bcast_valid = 1'b0;
    logic [3:0]   bcast_op = 4'd0;
    logic [3:0]   bcast_idx = 4'd0;
    logic [3:0]   bcast_sel = 4'd0;
    logic [127:0] bcast_data = 128'd0;
    logic [3:0]   index [2];
    logic         gather_valid [2];
    logic [127:0] gather_data [2];
    logic         ring_valid [2];
    logic [3:0]   ring_idx [2];
    logic [3:0]   ring_tag [2];
    logic [95:0]  ring_data [2];
    logic         pair_valid [2];
    logic [3:0]   pair_idx [2];
    logic [95:0]  pair_data [2];
    logic [11:0]  scan_out [2];

    // Two facing tiles, each ring output looped to the other
    for (genvar t = 0; t < 2; t++) begin : tile
        epc_tile #(
            .MAC_UNITS (MAC_UNITS)
        ) dut (
            .clk            (clk),
            .rst_n          (rst_n),
            .tile_index     (index[t]),
            .bcast_valid    (bcast_valid),
            .bcast_op       (bcast_op),
            .bcast_idx      (bcast_idx),
            .bcast_sel      (bcast_sel),
            .bcast_data     (bcast_data),
            .gather_valid   (gather_valid[t]),
            .gather_data    (gather_data[t]),
            .ring_in_valid  (ring_valid[1-t]),
            .ring_in_idx    (ring_idx[1-t]),
            .ring_in_tag    (ring_tag[1-t]),
            .ring_in_data   (ring_data[1-t]),
            .ring_out_valid (ring_valid[t]),
            .ring_out_idx   (ring_idx[t]),
            .ring_out_tag   (ring_tag[t]),
            .ring_out_data  (ring_data[t]),
            .pair_in_valid  (pair_valid[1-t]),
            .pair_in_idx    (pair_idx[1-t]),
            .pair_in_data   (pair_data[1-t]),
            .pair_out_valid (pair_valid[t]),
            .pair_out_idx   (pair_idx[t]),
            .pair_out_data  (pair_data[t]),
            .scan_en        (1'b0),
            .scan_in        (12'd0),
            .scan_out       (scan_out[t])
        );
    end

    // Reference arithmetic
    function automatic longint rne(longint x, int n);
        if (n == 0) begin
            return x;
        end
        return (x + (longint'(1) <<< (n - 1))) >>> n;
    endfunction

    function automatic longint sat(longint x, int w);
        longint top_value = (longint'(1) <<< (w - 1)) - 1;
        longint bottom_value = -(longint'(1) <<< (w - 1));
        if (x > top_value) begin
            return top_value;
        end
        if (x < bottom_value) begin
            return bottom_value;
        end
        return x;
    endfunction

    function automatic complex_t cmul(complex_t a, complex_t b, int n);
        complex_t r;
        r.re = rne(a.re * b.re - a.im * b.im, n);
        r.im = rne(a.re * b.im + a.im * b.re, n);
        return r;
    endfunction

    function automatic complex_t mac(complex_t acc, complex_t a, complex_t b, int n);
        complex_t p = cmul(a, b, n);
        complex_t r;
        r.re = sat(acc.re + p.re, 32);
        r.im = sat(acc.im + p.im, 32);
        return r;
    endfunction

    function automatic complex_t conj(complex_t a);
        complex_t r;
        r.re = a.re;
        r.im = -a.im;
        return r;
    endfunction

    function automatic complex_t neg(complex_t a);
        complex_t r;
        r.re = -a.re;
        r.im = -a.im;
        return r;
    endfunction

    function automatic complex_t cx(longint re, longint im);
        complex_t r;
        r.re = re;
        r.im = im;
        return r;
    endfunction

    function automatic complex_t zero();
        return cx(0, 0);
    endfunction

    // Packing of entries
    function automatic logic [31:0] pack16(complex_t a);
        return {a.im[15:0], a.re[15:0]};
    endfunction

    function automatic logic [63:0] pack32(complex_t a);
        return {a.im[31:0], a.re[31:0]};
    endfunction

    function automatic complex_t unpack16(logic [31:0] w);
        return cx(longint'($signed(w[15:0])), longint'($signed(w[31:16])));
    endfunction

    function automatic complex_t unpack32(logic [63:0] w);
        return cx(longint'($signed(w[31:0])), longint'($signed(w[63:32])));
    endfunction

    // Random values
    function automatic longint random_signed(int bits);
        longint r = {$urandom(), $urandom()};
        r = r & ((longint'(1) <<< bits) - 1);
        if (r[bits-1]) begin
            r = r - (longint'(1) <<< bits);
        end
        return r;
    endfunction

    function automatic complex_t random_complex(int bits);
        return cx(random_signed(bits), random_signed(bits));
    endfunction

    // Reference state of both tiles
    complex_t gram [2][16];
    complex_t vector [2][16];
    int       tag [2];
    bit       active [2];
    bit       keep [2];
    int       width;
    complex_t own_current [2];
    complex_t own_next [2];
    longint   inverse [2];
    complex_t held [2][2];
    complex_t coef_c [2];
    complex_t coef_s [2];

    // Expected gather words, by cycle
    logic [127:0] expect_data [2][int];

    task automatic expect_gather(int t, int at, logic [127:0] data);
        if (expect_data[t].exists(at)) begin
            $display("bench error: two results expected at cycle %0d", at);
            errors++;
        end
        expect_data[t][at] = data;
    endtask

    // Control outputs are known from the second cycle of reset on, and low
    // while reset is applied
    int reset_cycles = 0;

    always @(posedge clk) begin
        reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    end

    always @(negedge clk) begin
        for (int t = 0; t < 2; t++) begin
            if (reset_cycles != 1 && (cycle > 2) && ($isunknown(gather_valid[t]) || $isunknown(ring_valid[t]) || $isunknown(pair_valid[t]))) begin
                $display("FAIL cycle %0d tile %0d: unknown control output", cycle, t);
                errors++;
            end
            if (reset_cycles > 1 && (gather_valid[t] || ring_valid[t] || pair_valid[t])) begin
                $display("FAIL cycle %0d tile %0d: output valid during reset", cycle, t);
                errors++;
            end
        end
    end

    always @(negedge clk) begin
        for (int t = 0; t < 2; t++) begin
            if (expect_data[t].exists(cycle)) begin
                checks++;
                if (!gather_valid[t]) begin
                    $display("FAIL cycle %0d tile %0d: no gather result, expected %h", cycle, t, expect_data[t][cycle]);
                    errors++;
                end else if (gather_data[t] !== expect_data[t][cycle]) begin
                    $display("FAIL cycle %0d tile %0d: gather %h, expected %h", cycle, t, gather_data[t], expect_data[t][cycle]);
                    errors++;
                end
                expect_data[t].delete(cycle);
            end else if (rst_n && gather_valid[t] !== 1'b0) begin
                $display("FAIL cycle %0d tile %0d: unexpected gather result %h", cycle, t, gather_data[t]);
                errors++;
            end
        end
    end

    // Drive one operation for one cycle
    task automatic issue(logic [3:0] op, logic [3:0] idx, logic [3:0] sel, logic [127:0] data);
        bcast_valid <= 1'b1;
        bcast_op <= op;
        bcast_idx <= idx;
        bcast_sel <= sel;
        bcast_data <= data;
        @(negedge clk);
        bcast_valid <= 1'b0;
        bcast_op <= 4'd0;
        bcast_idx <= 4'd0;
        bcast_sel <= 4'd0;
        bcast_data <= 128'd0;
    endtask

    task automatic idle(int count);
        repeat (count) @(negedge clk);
    endtask

    // CONFIG for both tiles
    task automatic configure(int lprime, bit tail, int top_index);
        int m = lprime / 2;
        index[0] = top_index[3:0];
        index[1] = top_index[3:0] + 4'd8;
        width = lprime;
        for (int t = 0; t < 2; t++) begin
            int position = 2 * top_index + t;
            active[t] = position < lprime;
            tag[t] = (t == 0) ? top_index : top_index + m;
            keep[t] = ((t == 0) && (top_index == 0)) || (lprime == 2);
            for (int i = 0; i < 16; i++) begin
                gram[t][i] = zero();
                vector[t][i] = (tail && i == tag[t]) ? cx(32767, 0) : zero();
            end
            held[t][0] = zero();
            held[t][1] = zero();
        end
        issue(OP_CONFIG, 4'd0, 4'd0, {122'd0, tail, lprime[4:0]});
    endtask

    // READ every row and RDV every entry, and check them
    task automatic check_columns();
        int at;
        for (int j = 7; j >= 0; j--) begin
            logic [127:0] data = 128'd0;
            for (int t = 0; t < 2; t++) begin
                data[4*index[t] +: 4] = 4'(2 * j);
                data[64 + 4*index[t] +: 4] = 4'(2 * j + 1);
            end
            at = cycle + READ_LATENCY;
            for (int t = 0; t < 2; t++) begin
                if (active[t]) begin
                    expect_gather(t, at, {pack32(gram[t][2*j+1]), pack32(gram[t][2*j])});
                end
            end
            issue(OP_READ, 4'd0, 4'd0, data);
        end
        for (int i = 0; i < 16; i++) begin
            at = cycle + READ_LATENCY;
            for (int t = 0; t < 2; t++) begin
                if (active[t]) begin
                    expect_gather(t, at, {96'd0, pack16(vector[t][i])});
                end
            end
            issue(OP_RDV, 4'(i), 4'd0, 128'd0);
        end
        idle(4);
    endtask

    // GRAM: the own sum of 16 antennas
    task automatic test_gram();
        complex_t h [17][16];
        int per_antenna = (MAC_UNITS == 1) ? 16 : 8;
        $display("test: GRAM");
        configure(16, 1'b1, 1);
        for (int a = 0; a < 17; a++) begin
            for (int i = 0; i < 16; i++) begin
                h[a][i] = (a < 16) ? random_complex(16) : zero();
            end
        end
        h[3][2] = cx(-32768, -32768);
        h[3][1] = cx(-32768, -32768);
        h[3][9] = cx(-32768, 32767);
        for (int a = -1; a < 16; a++) begin
            for (int n = 0; n < per_antenna; n++) begin
                logic [127:0] data = 128'd0;
                if (MAC_UNITS == 1) begin
                    if (a >= 0) begin
                        data[31:0] = pack16(h[a][n]);
                    end
                    data[95:64] = pack16(h[a+1][n]);
                end else begin
                    if (a >= 0) begin
                        data[31:0] = pack16(h[a][2*n]);
                        data[63:32] = pack16(h[a][2*n+1]);
                    end
                    data[95:64] = pack16(h[a+1][2*n]);
                    data[127:96] = pack16(h[a+1][2*n+1]);
                end
                issue(OP_GRAM, (a < 0) ? 4'd15 : 4'd0, 4'(n), data);
            end
        end
        for (int t = 0; t < 2; t++) begin
            for (int i = 0; i < 16; i++) begin
                complex_t sum = zero();
                for (int a = 0; a < 16; a++) begin
                    sum = mac(sum, conj(h[a][i]), h[a][tag[t]], 7);
                end
                gram[t][i] = sum;
            end
        end
        idle(GRAM_READY);
        check_columns();
    endtask

    // One UADD beat: tiles sel and sel + 1 add their entry to row idx
    task automatic uadd(int i, int j, complex_t u0, complex_t u1);
        int at = cycle + UADD_LATENCY;
        for (int t = 0; t < 2; t++) begin
            if (active[t] && (tag[t] == j || tag[t] == j + 1)) begin
                complex_t u = (tag[t] == j) ? u0 : u1;
                gram[t][i] = cx(sat(gram[t][i].re + u.re, 32), sat(gram[t][i].im + u.im, 32));
                expect_gather(t, at, {64'd0, pack32(gram[t][i])});
            end
        end
        issue(OP_UADD, 4'(i), 4'(j), {pack32(u1), pack32(u0)});
    endtask

    // UADD: add the upstream sum, shown on gather
    task automatic test_uadd(bit full_scale);
        int m = width / 2;
        $display("test: UADD%0s", full_scale ? " with saturation" : "");
        for (int n = 0; n < width * width / 2; n++) begin
            int i = n / m;
            int j = 2 * (n % m);
            uadd(i, j, full_scale ? random_complex(32) : random_complex(28), full_scale ? random_complex(32) : random_complex(28));
        end
        idle(UADD_LATENCY);
        check_columns();
    endtask

    // MAXC: the largest component magnitude below L', clamped to 31 bits
    task automatic test_maxc();
        int at = cycle + MAXC_LATENCY;
        $display("test: MAXC");
        for (int t = 0; t < 2; t++) begin
            longint largest = 0;
            for (int i = 0; i < width; i++) begin
                longint re = (gram[t][i].re < 0) ? -gram[t][i].re : gram[t][i].re;
                longint im = (gram[t][i].im < 0) ? -gram[t][i].im : gram[t][i].im;
                if (re > largest) largest = re;
                if (im > largest) largest = im;
            end
            if (largest > 64'h7fffffff) begin
                largest = 64'h7fffffff;
            end
            if (active[t]) begin
                expect_gather(t, at, {97'd0, largest[30:0]});
            end
        end
        issue(OP_MAXC, 4'd0, 4'd0, 128'd0);
        idle(MAXC_LATENCY);
    endtask

    // SHIFT: scale every entry by 2^s
    task automatic test_shift(int s);
        $display("test: SHIFT by %0d", s);
        for (int t = 0; t < 2; t++) begin
            for (int i = 0; i < 16; i++) begin
                if (s >= 0) begin
                    gram[t][i] = cx(longint'($signed(32'(gram[t][i].re <<< s))), longint'($signed(32'(gram[t][i].im <<< s))));
                end else begin
                    gram[t][i] = cx(rne(gram[t][i].re, -s), rne(gram[t][i].im, -s));
                end
            end
        end
        issue(OP_SHIFT, 4'd0, 4'd0, {122'd0, 6'(s)});
        idle(SHIFT_CYCLES - 1);
        check_columns();
    endtask

    // One VLOAD beat: V[i][4c .. 4c+3]
    task automatic vload(int i, int c, complex_t lanes [4]);
        logic [127:0] data = 128'd0;
        for (int n = 0; n < 4; n++) begin
            data[32*n +: 32] = pack16(lanes[n]);
        end
        for (int t = 0; t < 2; t++) begin
            if (active[t] && tag[t] / 4 == c) begin
                vector[t][i] = lanes[tag[t] % 4];
            end
            if (active[t] && tag[t] == i) begin
                for (int n = 0; n < 4; n++) begin
                    gram[t][4*c+n] = lanes[n];
                end
            end
        end
        issue(OP_VLOAD, 4'(i), 4'(c), data);
    endtask

    // Load the columns with random entries through VLOAD and UADD
    task automatic load_columns(bit full_scale, bit sums);
        int m = width / 2;
        for (int i = 0; i < width; i++) begin
            for (int c = 0; c < (width + 3) / 4; c++) begin
                complex_t lanes [4];
                for (int n = 0; n < 4; n++) begin
                    lanes[n] = (4 * c + n < width) ? random_complex(16) : zero();
                end
                vload(i, c, lanes);
            end
        end
        for (int n = 0; sums && n < width * width / 2; n++) begin
            uadd(n / m, 2 * (n % m), full_scale ? random_complex(32) : random_complex(24), full_scale ? random_complex(32) : random_complex(24));
        end
        idle(UADD_LATENCY);
    endtask

    // One Jacobi step of the facing pair: PAIRS, APPLY, drain, TURN
    task automatic test_step(bit full_scale);
        int m = width / 2;
        int own = index[0] % 8;
        int rows [16];
        complex_t c_row [8];
        complex_t s_row [8];
        complex_t x [2][16];
        complex_t xv [2][16];
        complex_t result [2][16];
        complex_t result_v [2][16];
        int drain = (m == 1) ? APPLY_DRAIN_SINGLE : APPLY_DRAIN;
        $display("test: APPLY at L' = %0d, tiles %0d and %0d%0s", width, index[0], index[1], full_scale ? ", full-scale coefficients" : "");

        // Pair coefficients, ours among them
        for (int k = 0; k < 8; k++) begin
            c_row[k] = full_scale ? cx(random_signed(20), 0) : cx(262144 - longint'($urandom_range(0, 40000)), 0);
            s_row[k] = full_scale ? random_complex(20) : random_complex(17);
        end
        for (int k = 0; k < 8; k += 2) begin
            issue(OP_PAIRS, 4'(k), 4'd0, {4'd0, pack20(s_row[k+1]), c_row[k+1].re[19:0], 4'd0, pack20(s_row[k]), c_row[k].re[19:0]});
        end
        coef_c[0] = c_row[own];
        coef_s[0] = s_row[own];

        // Row pairs: a random pairing of the active rows
        for (int i = 0; i < width; i++) begin
            rows[i] = i;
        end
        for (int i = width - 1; i > 0; i--) begin
            int j = $urandom_range(0, i);
            int swap = rows[i];
            rows[i] = rows[j];
            rows[j] = swap;
        end

        // Column rotation with the partner's entries from before the step
        for (int t = 0; t < 2; t++) begin
            complex_t other_coef = (t == 0) ? neg(conj(coef_s[0])) : coef_s[0];
            for (int i = 0; i < 16; i++) begin
                complex_t vo = cx(vector[t][i].re * 256, vector[t][i].im * 256);
                complex_t vp = cx(vector[1-t][i].re * 256, vector[1-t][i].im * 256);
                complex_t v;
                x[t][i] = mac(mac(zero(), gram[t][i], coef_c[0], 18), gram[1-t][i], other_coef, 18);
                v = mac(mac(zero(), vo, coef_c[0], 18), vp, other_coef, 18);
                xv[t][i] = cx(sat(rne(v.re, 8), 16), sat(rne(v.im, 8), 16));
            end
        end

        // Row rotation of every row pair
        for (int t = 0; t < 2; t++) begin
            for (int i = 0; i < 16; i++) begin
                result[t][i] = (i < width) ? x[t][i] : gram[t][i];
                result_v[t][i] = (i < width) ? xv[t][i] : vector[t][i];
            end
            for (int r = 0; r < m; r++) begin
                int p = rows[2*r];
                int q = rows[2*r+1];
                result[t][p] = mac(mac(zero(), x[t][p], c_row[r], 18), x[t][q], neg(s_row[r]), 18);
                result[t][q] = mac(mac(zero(), x[t][q], c_row[r], 18), x[t][p], conj(s_row[r]), 18);
            end
        end

        // APPLY sub-steps back to back
        for (int r = 0; r < m; r++) begin
            logic [127:0] data = 128'd0;
            data[59:0] = {pack20(s_row[r]), c_row[r].re[19:0]};
            data[67:64] = 4'(rows[2*r]);
            data[71:68] = 4'(rows[2*r+1]);
            if (r + 1 < m) begin
                data[75:72] = 4'(rows[2*r+2]);
                data[79:76] = 4'(rows[2*r+3]);
                data[80] = 1'b1;
            end
            for (int k = 0; k < STEPS; k++) begin
                issue(OP_APPLY, 4'(r), 4'(k), data);
            end
        end

        // TURN exactly when the drain allows, then read back at once
        idle(drain - 1);
        issue(OP_TURN, 4'd0, 4'd0, {127'd0, m > 1});
        for (int t = 0; t < 2; t++) begin
            int other = 1 - t;
            if (!keep[t]) begin
                for (int i = 0; i < width; i++) begin
                    gram[t][i] = result[other][i];
                    vector[t][i] = result_v[other][i];
                end
            end else begin
                for (int i = 0; i < width; i++) begin
                    gram[t][i] = result[t][i];
                    vector[t][i] = result_v[t][i];
                end
            end
        end
        begin
            int new_tag [2];
            for (int t = 0; t < 2; t++) begin
                new_tag[t] = keep[t] ? tag[t] : tag[1-t];
            end
            tag[0] = new_tag[0];
            tag[1] = new_tag[1];
        end
        check_last_rows(rows[width-2], rows[width-1]);
        check_columns();
        check_tags();
    endtask

    // READ the last row pair of a step first, right after TURN
    task automatic check_last_rows(int p, int q);
        logic [127:0] data = 128'd0;
        int at = cycle + READ_LATENCY;
        for (int t = 0; t < 2; t++) begin
            data[4*index[t] +: 4] = 4'(p);
            data[64 + 4*index[t] +: 4] = 4'(q);
            expect_gather(t, at, {pack32(gram[t][q]), pack32(gram[t][p])});
        end
        issue(OP_READ, 4'd0, 4'd0, data);
    endtask

    function automatic logic [39:0] pack20(complex_t a);
        return {a.im[19:0], a.re[19:0]};
    endfunction

    // Tags show through UADD of a zero sum
    task automatic check_tags();
        for (int j = 0; j < width; j += 2) begin
            uadd(0, j, zero(), zero());
        end
        idle(UADD_LATENCY);
    endtask

    // Y and P stages for several antenna pairs
    task automatic test_precoder(bit full_scale);
        $display("test: VLOAD, DLOAD, YACC, PACC, RDY%0s", full_scale ? " with saturation" : "");
        configure(16, 1'b0, 1);
        check_columns();
        load_columns(1'b0, 1'b0);

        // The largest product of the P stage, which needs the 33-bit clamp
        for (int t = 0; t < 2 && full_scale; t++) begin
            complex_t lanes [4];
            for (int n = 0; n < 4; n++) begin
                lanes[n] = gram[t][12+n];
            end
            lanes[3] = cx(-32768, -32768);
            vload(tag[t], 3, lanes);
        end

        for (int c = 0; c < 4; c++) begin
            logic [127:0] data = 128'd0;
            longint d [4];
            for (int n = 0; n < 4; n++) begin
                d[n] = full_scale ? longint'($urandom()) & 64'h7fffffff : longint'($urandom_range(0, 1 << 22));
                data[32*n +: 31] = d[n][30:0];
                for (int t = 0; t < 2; t++) begin
                    if (tag[t] == 4 * c + n) begin
                        inverse[t] = d[n];
                    end
                end
            end
            issue(OP_DLOAD, 4'd0, 4'(c), data);
        end
        for (int pair = 0; pair < (full_scale ? 2 : 8); pair++) begin
            precoder_pair(full_scale, pair == 0);
        end
        if (!full_scale) begin
            precoder_rounding();
        end
    endtask

    // A single P term just past a rounding point of both roundings
    task automatic precoder_rounding();
        int at;
        for (int t = 0; t < 2; t++) begin
            complex_t lanes [4];
            for (int n = 0; n < 4; n++) begin
                lanes[n] = gram[t][n];
            end
            lanes[0] = cx(4, 0);
            vload(tag[t], 0, lanes);
        end
        for (int k = 0; k < 16; k++) begin
            logic [63:0] term = (k == 0) ? pack32(cx(1044505, 0)) : 64'd0;
            issue(OP_PACC, 4'(k), {3'd0, k == 15}, {term, term});
            idle(SPACING - 1);
        end
        for (int t = 0; t < 2; t++) begin
            complex_t acc = mac(zero(), cx(1044505, 0), conj(gram[t][0]), 15);
            held[t][0] = cx(sat(rne(acc.re, 8), 16), sat(rne(acc.im, 8), 16));
        end
        idle(P_READY - SPACING);
        at = cycle + READ_LATENCY;
        for (int t = 0; t < 2; t++) begin
            expect_gather(t, at, {32'd0, pack16(held[t][0]), 32'd0, pack16(held[t][0])});
        end
        issue(OP_RDY, 4'd0, 4'd0, 128'd0);
        idle(READ_LATENCY);
    endtask

    task automatic precoder_pair(bit full_scale, bit corner);
        complex_t h [2][16];
        complex_t y [2][16];
        int at;

        // Y stage
        for (int a = 0; a < 2; a++) begin
            for (int k = 0; k < 16; k++) begin
                h[a][k] = random_complex(16);
            end
        end
        h[0][3] = cx(-32768, -32768);
        for (int k = 0; k < 16; k++) begin
            issue(OP_YACC, 4'(k), {3'd0, k == 15}, {64'd0, pack16(h[1][k]), pack16(h[0][k])});
            idle(SPACING - 1);
        end
        for (int t = 0; t < 2; t++) begin
            for (int a = 0; a < 2; a++) begin
                complex_t sum = zero();
                complex_t t20;
                for (int m = 0; m < 16; m++) begin
                    sum = mac(sum, h[a][m], vector[t][m], 7);
                end
                t20 = cx(sat(rne(sum.re, 10), 20), sat(rne(sum.im, 10), 20));
                held[t][a] = cx(sat(rne(t20.re * inverse[t], 10), 32), sat(rne(t20.im * inverse[t], 10), 32));
            end
        end
        idle(Y_READY - SPACING);
        at = cycle + READ_LATENCY;
        for (int t = 0; t < 2; t++) begin
            expect_gather(t, at, {pack32(held[t][1]), pack32(held[t][0])});
        end
        issue(OP_RDY, 4'd0, 4'd0, 128'd0);

        // P stage with Y values of every layer
        for (int a = 0; a < 2; a++) begin
            for (int k = 0; k < 16; k++) begin
                y[a][k] = full_scale ? random_complex(32) : random_complex(19);
            end
        end
        if (corner) begin
            y[0][15] = cx(-(longint'(1) <<< 31), -(longint'(1) <<< 31));
        end
        for (int k = 0; k < 16; k++) begin
            issue(OP_PACC, 4'(k), {3'd0, k == 15}, {pack32(y[1][k]), pack32(y[0][k])});
            idle(SPACING - 1);
        end
        for (int t = 0; t < 2; t++) begin
            for (int a = 0; a < 2; a++) begin
                complex_t acc = zero();
                for (int k = 0; k < 16; k++) begin
                    acc = mac(acc, y[a][k], conj(gram[t][k]), 15);
                end
                held[t][a] = cx(sat(rne(acc.re, 8), 16), sat(rne(acc.im, 8), 16));
            end
        end
        idle(P_READY - SPACING);
        at = cycle + READ_LATENCY;
        for (int t = 0; t < 2; t++) begin
            expect_gather(t, at, {32'd0, pack16(held[t][1]), 32'd0, pack16(held[t][0])});
        end
        issue(OP_RDY, 4'd0, 4'd0, 128'd0);
        idle(READ_LATENCY);
    endtask

    // Tiles beyond L' ignore everything but CONFIG
    task automatic test_inactive();
        $display("test: inactive tiles");
        configure(2, 1'b1, 1);
        for (int n = 0; n < 8; n++) begin
            issue(OP_GRAM, 4'd0, 4'(n), {$urandom(), $urandom(), $urandom(), $urandom()});
        end
        for (int k = 0; k < 6; k++) begin
            issue(OP_APPLY, 4'd0, 4'(k), {$urandom(), $urandom(), $urandom(), $urandom()});
        end
        issue(OP_UADD, 4'd0, 4'd0, 128'd1);
        issue(OP_MAXC, 4'd0, 4'd0, 128'd0);
        issue(OP_YACC, 4'd0, 4'd1, 128'd0);
        issue(OP_RDY, 4'd0, 4'd0, 128'd0);
        check_columns();
        idle(MAXC_LATENCY);
        configure(4, 1'b1, 1);
        check_columns();
    endtask

    // Reset in the middle of a step, then CONFIG in the first cycle after it
    task automatic test_reset();
        int m;
        $display("test: reset in mid-step");
        configure(16, 1'b1, 1);
        load_columns(1'b0, 1'b1);
        for (int k = 0; k < 4; k += 2) begin
            issue(OP_PAIRS, 4'(k), 4'd0, {$urandom(), $urandom(), $urandom(), $urandom()});
        end
        for (int k = 0; k < 9; k++) begin
            issue(OP_APPLY, 4'(k / STEPS), 4'(k % STEPS), {47'd0, 1'b1, 8'h32, 8'h10, $urandom(), $urandom()});
        end
        rst_n <= 1'b0;
        idle(4);
        expect_data[0].delete();
        expect_data[1].delete();
        rst_n <= 1'b1;
        configure(8, 1'b1, 1);
        check_columns();
        test_gram_short();
    endtask

    // GRAM of one antenna at the current width
    task automatic test_gram_short();
        complex_t h [2][16];
        int per_antenna = (MAC_UNITS == 1) ? 16 : 8;
        for (int a = 0; a < 2; a++) begin
            for (int i = 0; i < 16; i++) begin
                h[a][i] = (a == 0) ? random_complex(16) : zero();
            end
        end
        for (int a = -1; a < 1; a++) begin
            for (int n = 0; n < per_antenna; n++) begin
                logic [127:0] data = 128'd0;
                int e = (MAC_UNITS == 1) ? n : 2 * n;
                if (a >= 0) begin
                    data[31:0] = pack16(h[a][e]);
                    data[63:32] = (MAC_UNITS == 1) ? 32'd0 : pack16(h[a][e+1]);
                end
                data[95:64] = pack16(h[a+1][e]);
                data[127:96] = (MAC_UNITS == 1) ? 32'd0 : pack16(h[a+1][e+1]);
                issue(OP_GRAM, (a < 0) ? 4'd15 : 4'd0, 4'(n), data);
            end
        end
        for (int t = 0; t < 2; t++) begin
            for (int i = 0; i < 16; i++) begin
                gram[t][i] = cmul(conj(h[0][i]), h[0][tag[t]], 7);
            end
        end
        idle(GRAM_READY);
        check_columns();
    endtask

    // Recoding of t20 against its definition
    logic [31:0] round_value;
    logic [20:0] round_recoded;

    epc_tile_round20 round_check (
        .value   (round_value),
        .recoded (round_recoded)
    );

    task automatic test_round20();
        $display("test: t20 recoding");
        for (int n = 0; n < 4000; n++) begin
            longint value;
            longint expected;
            longint recoded;
            case (n % 4)
                0: value = random_signed(32);
                1: value = random_signed(31);
                2: value = (longint'(1) <<< 29) - 512 + random_signed(11);
                default: value = -(longint'(1) <<< 29) - 512 + random_signed(11);
            endcase
            round_value = value[31:0];
            #0.1;
            expected = sat(rne(value, 10), 20);
            recoded = longint'($signed(round_recoded[20:1])) + longint'(round_recoded[0]);
            checks++;
            if (recoded != expected) begin
                $display("FAIL t20 of %0d: %0d, expected %0d", value, recoded, expected);
                errors++;
            end
        end
    endtask

    int int_widths [5] = '{16, 6, 4, 2, 8};

    // Test sequence
    initial begin
        void'($urandom(SEED));
        index[0] = 4'd1;
        index[1] = 4'd9;
        rst_n = 1'b0;
        idle(6);
        rst_n = 1'b1;
        idle(2);

        test_round20();
        test_gram();
        test_uadd(1'b0);
        test_maxc();
        test_shift(-3);
        test_uadd(1'b1);
        test_maxc();
        test_shift(-8);
        test_shift(5);

        // A component of -2^31 reads as 2^31 - 1
        configure(16, 1'b1, 1);
        uadd(5, 0, cx(-(longint'(1) <<< 31), 7), cx(-(longint'(1) <<< 31), 7));
        uadd(6, 8, cx(1000, -(longint'(1) <<< 31)), cx(-99, 1 - (longint'(1) <<< 31)));
        idle(UADD_LATENCY);
        test_maxc();

        // MAXC ignores rows at and above L'
        configure(8, 1'b1, 1);
        test_uadd(1'b0);
        uadd(12, 0, cx(32'h70000000, 32'h70000000), cx(32'h70000000, 32'h70000000));
        idle(UADD_LATENCY);
        test_maxc();

        // Jacobi steps at several widths
        foreach (int_widths[w]) begin
            configure(int_widths[w], 1'b1, (int_widths[w] == 2) ? 0 : 1);
            load_columns(1'b0, 1'b1);
            test_step(1'b0);
            test_step(1'b1);
            load_columns(1'b1, 1'b1);
            test_step(1'b1);
        end

        // The kept column of t0 at full width
        configure(16, 1'b1, 0);
        load_columns(1'b0, 1'b1);
        test_step(1'b0);

        test_precoder(1'b0);
        test_precoder(1'b1);
        test_inactive();
        test_reset();

        idle(10);
        if (errors == 0 && checks > 0) begin
            $display("checks: %0d", checks);
            $display("PASS");
        end else begin
            $display("checks: %0d, errors: %0d", checks, errors);
            $display("FAIL");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000;
        $display("FAIL: time-out");
        $finish;
    end

endmodule
