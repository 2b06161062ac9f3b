// Behavioural model of the sixteen tiles

module seq_tiles #(
  parameter int MAC_UNITS = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [4:0]    ring_width,
  input  logic          bcast_valid,
  input  logic [3:0]    bcast_op,
  input  logic [3:0]    bcast_idx,
  input  logic [3:0]    bcast_sel,
  input  logic [127:0]  bcast_data,
  output logic [2047:0] gather_data,
  output int            errors
);

  // stages between the sequencer and the tiles
  logic         fan_valid, tin_valid;
  logic [3:0]   fan_op, tin_op, fan_idx, tin_idx, fan_sel, tin_sel;
  logic [127:0] fan_data, tin_data;

  always_ff @(posedge clk) begin
    fan_valid <= bcast_valid;
    fan_op <= bcast_op;
    fan_idx <= bcast_idx;
    fan_sel <= bcast_sel;
    fan_data <= bcast_data;
    tin_valid <= fan_valid;
    tin_op <= fan_op;
    tin_idx <= fan_idx;
    tin_sel <= fan_sel;
    tin_data <= fan_data;
  end

  // gather outputs of the tiles, and the strip's two copies a cycle and two
  // cycles later
  logic [15:0]   tile_valid;
  logic [2047:0] tile_data;
  logic [15:0]   near_valid;
  logic [2047:0] near_data;

  always_ff @(posedge clk) begin
    near_valid <= tile_valid;
    for (int t = 0; t < 16; t++) begin
      if (tile_valid[t])
        near_data[128 * t +: 128] <= tile_data[128 * t +: 128];
      if (near_valid[t])
        gather_data[128 * t +: 128] <= near_data[128 * t +: 128];
    end
  end

  // tile state, index t0..t7 = 0..7, b0..b7 = 8..15
  int     width;
  bit     tail;
  bit     active [16];
  int     tag [16];
  longint gre [16][16], gim [16][16];
  longint vre [16][16], vim [16][16];
  longint rre [16][16], rim [16][16];
  longint dval [16];
  longint own_re [16], own_im [16], next_re [16], next_im [16];
  longint tre [16][2], tim [16][2];
  longint yre [16][2], yim [16][2];
  longint are [16][2], aim [16][2];
  longint pre [16][2], pim [16][2];
  bit     last_p [16];
  longint cc [16], csr [16], csi [16];
  bit     have_pair [16];
  int     rp_p [8], rp_q [8];
  longint rp_c [8], rp_sr [8], rp_si [8];
  bit     rp_valid [8];
  int     lookahead_p [8], lookahead_q [8];
  bit     lookahead_more [8];
  int     quiet;

  function automatic longint rne(longint x, int n);
    if (n == 0)
      return x;
    return (x + (longint'(1) <<< (n - 1))) >>> n;
  endfunction

  function automatic longint sat(longint x, int w);
    longint high = (longint'(1) <<< (w - 1)) - 1;
    longint low = -(longint'(1) <<< (w - 1));
    if (x > high)
      return high;
    if (x < low)
      return low;
    return x;
  endfunction

  function automatic longint scale(longint x, int k);
    if (k >= 0)
      return x <<< k;
    return rne(x, -k);
  endfunction

  function automatic longint sx(logic [127:0] word, int lsb, int bits);
    logic [63:0] v;
    v = 64'(word >> lsb);
    v = v << (64 - bits);
    return $signed(v) >>> (64 - bits);
  endfunction

  function automatic int position(int t);
    return (t < 8) ? 2 * t : 2 * (t - 8) + 1;
  endfunction

  // Tile feeding tile t over the ring, as the top selects it
  function automatic int ring_source(int t);
    int k;
    if (t == 1)
      return 8;
    if (t < 8)
      return t - 1;
    k = t - 8;
    if (k == 7)
      return 7;
    if (width == 2 * (k + 1) && width < 16)
      return k;
    return t + 1;
  endfunction

  task automatic fail(string message);
    $display("ERROR tiles model: %s", message);
    errors++;
  endtask

  task automatic apply_step(bit shift_ring);
    longint xre [16][16], xim [16][16];
    longint nvre [16][16], nvim [16][16];
    int m;
    m = width / 2;

    for (int k = 0; k < m; k++) begin
      if (!rp_valid[k])
        fail($sformatf("row pair %0d missing at TURN", k));
      if (rp_p[k] != tag[k] || rp_q[k] != tag[8 + k])
        fail($sformatf("row pair %0d rows %0d,%0d but tiles hold %0d,%0d", k, rp_p[k], rp_q[k], tag[k], tag[8 + k]));
      if (!have_pair[k] || !have_pair[8 + k])
        fail($sformatf("pair %0d coefficients missing", k));
      if (rp_c[k] != cc[k] || rp_sr[k] != csr[k] || rp_si[k] != csi[k])
        fail($sformatf("row pair %0d coefficients differ from PAIRS", k));
      if (k + 1 < m) begin
        if (!lookahead_more[k] || lookahead_p[k] != tag[k + 1] || lookahead_q[k] != tag[9 + k])
          fail($sformatf("look-ahead of row pair %0d wrong", k));
      end else if (lookahead_more[k]) begin
        fail($sformatf("look-ahead set on the last row pair %0d", k));
      end
    end

    // rotate columns from the values before the step
    for (int t = 0; t < 16; t++) begin
      for (int r = 0; r < 16; r++) begin
        xre[t][r] = gre[t][r];
        xim[t][r] = gim[t][r];
        nvre[t][r] = vre[t][r];
        nvim[t][r] = vim[t][r];
      end
    end
    for (int k = 0; k < m; k++) begin
      int p, q;
      longint c, sr, si;
      p = k;
      q = 8 + k;
      c = cc[k];
      sr = csr[k];
      si = csi[k];
      for (int r = 0; r < width; r++) begin
        longint pr, pm, qr, qm;
        pr = gre[p][r];
        pm = gim[p][r];
        qr = gre[q][r];
        qm = gim[q][r];
        xre[p][r] = sat(sat(rne(pr * c, 18), 32) + rne(-qr * sr - qm * si, 18), 32);
        xim[p][r] = sat(sat(rne(pm * c, 18), 32) + rne(qr * si - qm * sr, 18), 32);
        xre[q][r] = sat(sat(rne(qr * c, 18), 32) + rne(pr * sr - pm * si, 18), 32);
        xim[q][r] = sat(sat(rne(qm * c, 18), 32) + rne(pr * si + pm * sr, 18), 32);
        pr = vre[p][r] <<< 8;
        pm = vim[p][r] <<< 8;
        qr = vre[q][r] <<< 8;
        qm = vim[q][r] <<< 8;
        nvre[p][r] = sat(rne(sat(sat(rne(pr * c, 18), 32) + rne(-qr * sr - qm * si, 18), 32), 8), 16);
        nvim[p][r] = sat(rne(sat(sat(rne(pm * c, 18), 32) + rne(qr * si - qm * sr, 18), 32), 8), 16);
        nvre[q][r] = sat(rne(sat(sat(rne(qr * c, 18), 32) + rne(pr * sr - pm * si, 18), 32), 8), 16);
        nvim[q][r] = sat(rne(sat(sat(rne(qm * c, 18), 32) + rne(pr * si + pm * sr, 18), 32), 8), 16);
      end
    end

    // rotate rows of every column-rotated column
    for (int t = 0; t < 16; t++) begin
      if (!active[t])
        continue;
      for (int r = 0; r < 16; r++) begin
        gre[t][r] = xre[t][r];
        gim[t][r] = xim[t][r];
        vre[t][r] = nvre[t][r];
        vim[t][r] = nvim[t][r];
      end
      for (int k = 0; k < m; k++) begin
        int p, q;
        longint c, sr, si, pr, pm, qr, qm;
        p = rp_p[k];
        q = rp_q[k];
        c = rp_c[k];
        sr = rp_sr[k];
        si = rp_si[k];
        pr = xre[t][p];
        pm = xim[t][p];
        qr = xre[t][q];
        qm = xim[t][q];
        gre[t][p] = sat(sat(rne(pr * c, 18), 32) + rne(-qr * sr + qm * si, 18), 32);
        gim[t][p] = sat(sat(rne(pm * c, 18), 32) + rne(-qr * si - qm * sr, 18), 32);
        gre[t][q] = sat(sat(rne(qr * c, 18), 32) + rne(pr * sr + pm * si, 18), 32);
        gim[t][q] = sat(sat(rne(qm * c, 18), 32) + rne(-pr * si + pm * sr, 18), 32);
      end
    end

    // move the columns one tile along the ring
    if (shift_ring) begin
      int ntag [16];
      longint ngre [16][16], ngim [16][16], nvr [16][16], nvi [16][16];
      for (int t = 0; t < 16; t++) begin
        int s;
        s = (t == 0 || !active[t]) ? t : ring_source(t);
        ntag[t] = tag[s];
        for (int r = 0; r < 16; r++) begin
          ngre[t][r] = gre[s][r];
          ngim[t][r] = gim[s][r];
          nvr[t][r] = vre[s][r];
          nvi[t][r] = vim[s][r];
        end
      end
      for (int t = 0; t < 16; t++) begin
        tag[t] = ntag[t];
        for (int r = 0; r < 16; r++) begin
          gre[t][r] = ngre[t][r];
          gim[t][r] = ngim[t][r];
          vre[t][r] = nvr[t][r];
          vim[t][r] = nvi[t][r];
        end
      end
    end

    for (int k = 0; k < 8; k++)
      rp_valid[k] = 0;
    for (int t = 0; t < 16; t++)
      have_pair[t] = 0;
  endtask

  function automatic logic [63:0] pack32(longint re, longint im);
    return {im[31:0], re[31:0]};
  endfunction

  function automatic logic [31:0] pack16(longint re, longint im);
    return {im[15:0], re[15:0]};
  endfunction

  bit trace;

  initial begin
    trace = $test$plusargs("trace");
    errors = 0;
    width = 16;
    quiet = 0;
    for (int t = 0; t < 16; t++)
      active[t] = 0;
  end

  // UADD sums reach the gather outputs through the MAC pipeline, four
  // cycles later than the other results, as in the RTL tile
  localparam int UADD_EXTRA = 4;
  logic [15:0]   uadd_valid [UADD_EXTRA];
  logic [2047:0] uadd_data [UADD_EXTRA];
  logic [15:0]   uadd_new_valid;
  logic [2047:0] uadd_new_data;

  // Apply the operation in the tiles' input registers
  always @(posedge clk) begin
    tile_valid <= 16'd0;
    uadd_new_valid = 16'd0;
    uadd_new_data = '0;
    if (quiet > 0 && tin_valid)
      fail($sformatf("operation %0d during SHIFT", tin_op));
    if (quiet > 0)
      quiet <= quiet - 1;

    if (tin_valid && trace)
      $display("%0t op %0d idx %0d sel %0d data %032h", $time, tin_op, tin_idx, tin_sel, tin_data);

    if (tin_valid) begin
      case (tin_op)
        4'd1: begin
          width = tin_data[4:0];
          tail = tin_data[5];
          for (int t = 0; t < 16; t++) begin
            active[t] = position(t) < width;
            tag[t] = (t < 8) ? t : width / 2 + t - 8;
            for (int r = 0; r < 16; r++) begin
              gre[t][r] = 0;
              gim[t][r] = 0;
              vre[t][r] = (tail && r == tag[t]) ? 32767 : 0;
              vim[t][r] = 0;
            end
            for (int u = 0; u < 2; u++) begin
              tre[t][u] = 0;
              tim[t][u] = 0;
              yre[t][u] = 0;
              yim[t][u] = 0;
              are[t][u] = 0;
              aim[t][u] = 0;
            end
            have_pair[t] = 0;
          end
          for (int k = 0; k < 8; k++)
            rp_valid[k] = 0;
        end

        4'd2: begin
          for (int t = 0; t < 16; t++) begin
            if (!active[t])
              continue;
            if (tin_sel == 0) begin
              own_re[t] = next_re[t];
              own_im[t] = next_im[t];
            end
            for (int e = 0; e < ((MAC_UNITS == 1) ? 1 : 2); e++) begin
              int i;
              longint hr, hi;
              i = (MAC_UNITS == 1) ? tin_sel : 2 * tin_sel + e;
              hr = sx(tin_data, 32 * e, 16);
              hi = sx(tin_data, 32 * e + 16, 16);
              if (tin_idx != 15 && i < width) begin
                gre[t][i] += rne(hr * own_re[t] + hi * own_im[t], 7);
                gim[t][i] += rne(hr * own_im[t] - hi * own_re[t], 7);
              end
              if (tag[t] == i) begin
                next_re[t] = sx(tin_data, 64 + 32 * e, 16);
                next_im[t] = sx(tin_data, 64 + 32 * e + 16, 16);
              end
            end
          end
        end

        4'd3: begin
          for (int t = 0; t < 16; t++) begin
            if (!active[t])
              continue;
            if (tag[t] == tin_sel || tag[t] == tin_sel + 1) begin
              int lo;
              lo = (tag[t] == tin_sel) ? 0 : 64;
              gre[t][tin_idx] = sat(gre[t][tin_idx] + sx(tin_data, lo, 32), 32);
              gim[t][tin_idx] = sat(gim[t][tin_idx] + sx(tin_data, lo + 32, 32), 32);
              uadd_new_data[128 * t +: 128] = {64'd0, pack32(gre[t][tin_idx], gim[t][tin_idx])};
              uadd_new_valid[t] = 1'b1;
            end
          end
          if (tin_sel[0])
            fail("UADD with an odd column");
        end

        4'd4: begin
          for (int t = 0; t < 16; t++) begin
            int lo, hi;
            if (!active[t])
              continue;
            lo = tin_data[4 * t +: 4];
            hi = tin_data[64 + 4 * t +: 4];
            tile_data[128 * t +: 128] <= {pack32(gre[t][hi], gim[t][hi]), pack32(gre[t][lo], gim[t][lo])};
            tile_valid[t] <= 1'b1;
          end
        end

        4'd5: begin
          for (int t = 0; t < 16; t++) begin
            if (!active[t])
              continue;
            tile_data[128 * t +: 128] <= {96'd0, pack16(vre[t][tin_idx], vim[t][tin_idx])};
            tile_valid[t] <= 1'b1;
          end
        end

        4'd6: begin
          for (int t = 0; t < 16; t++) begin
            longint largest;
            if (!active[t])
              continue;
            largest = 0;
            for (int r = 0; r < width; r++) begin
              largest = (gre[t][r] < 0 && -gre[t][r] > largest) ? -gre[t][r] : (gre[t][r] > largest ? gre[t][r] : largest);
              largest = (gim[t][r] < 0 && -gim[t][r] > largest) ? -gim[t][r] : (gim[t][r] > largest ? gim[t][r] : largest);
            end
            if (largest > 64'h7fffffff)
              largest = 64'h7fffffff;
            tile_data[128 * t +: 128] <= {97'd0, largest[30:0]};
            tile_valid[t] <= 1'b1;
          end
        end

        4'd7: begin
          int s;
          s = int'(sx(tin_data, 0, 6));
          for (int t = 0; t < 16; t++) begin
            if (!active[t])
              continue;
            for (int r = 0; r < 16; r++) begin
              gre[t][r] = scale(gre[t][r], s);
              gim[t][r] = scale(gim[t][r], s);
            end
          end
          quiet <= 15;
        end

        4'd8: begin
          for (int u = 0; u < 2; u++) begin
            int k;
            k = tin_idx + u;
            if (k < width / 2) begin
              for (int t = 0; t < 16; t++) begin
                if (active[t] && (t == k || t == 8 + k)) begin
                  cc[t] = sx(tin_data, 64 * u, 20);
                  csr[t] = sx(tin_data, 64 * u + 20, 20);
                  csi[t] = sx(tin_data, 64 * u + 40, 20);
                  have_pair[t] = 1;
                end
              end
            end else if (tin_data[64 * u +: 60] != 0) begin
              fail("PAIRS carries a pair beyond the width");
            end
          end
        end

        4'd9: begin
          int k;
          k = tin_idx;
          if (tin_sel == 0) begin
            rp_p[k] = tin_data[67:64];
            rp_q[k] = tin_data[71:68];
            rp_c[k] = sx(tin_data, 0, 20);
            rp_sr[k] = sx(tin_data, 20, 20);
            rp_si[k] = sx(tin_data, 40, 20);
            rp_valid[k] = 1;
            lookahead_p[k] = tin_data[75:72];
            lookahead_q[k] = tin_data[79:76];
            lookahead_more[k] = tin_data[80];
          end else if (!rp_valid[k] || rp_p[k] != tin_data[67:64] || rp_c[k] != sx(tin_data, 0, 20)) begin
            fail($sformatf("APPLY sub-step %0d of row pair %0d differs", tin_sel, k));
          end
        end

        4'd10: begin
          apply_step(tin_data[0]);
        end

        4'd11: begin
          for (int t = 0; t < 16; t++) begin
            if (!active[t])
              continue;
            for (int n = 0; n < 4; n++) begin
              if (tag[t] == 4 * tin_sel + n) begin
                vre[t][tin_idx] = sx(tin_data, 32 * n, 16);
                vim[t][tin_idx] = sx(tin_data, 32 * n + 16, 16);
              end
              if (tag[t] == tin_idx) begin
                rre[t][4 * tin_sel + n] = sx(tin_data, 32 * n, 16);
                rim[t][4 * tin_sel + n] = sx(tin_data, 32 * n + 16, 16);
              end
            end
          end
        end

        4'd12: begin
          for (int t = 0; t < 16; t++) begin
            if (!active[t])
              continue;
            for (int n = 0; n < 4; n++) begin
              if (tag[t] == 4 * tin_sel + n)
                dval[t] = tin_data[32 * n +: 31];
            end
          end
        end

        4'd13: begin
          for (int t = 0; t < 16; t++) begin
            if (!active[t])
              continue;
            for (int u = 0; u < 2; u++) begin
              longint hr, hi;
              hr = sx(tin_data, 32 * u, 16);
              hi = sx(tin_data, 32 * u + 16, 16);
              tre[t][u] += rne(hr * vre[t][tin_idx] - hi * vim[t][tin_idx], 7);
              tim[t][u] += rne(hr * vim[t][tin_idx] + hi * vre[t][tin_idx], 7);
              if (tin_sel[0]) begin
                yre[t][u] = sat(rne(sat(rne(tre[t][u], 10), 20) * dval[t], 10), 32);
                yim[t][u] = sat(rne(sat(rne(tim[t][u], 10), 20) * dval[t], 10), 32);
                tre[t][u] = 0;
                tim[t][u] = 0;
              end
            end
            if (tin_sel[0])
              last_p[t] = 0;
          end
        end

        4'd14: begin
          for (int t = 0; t < 16; t++) begin
            if (!active[t])
              continue;
            for (int u = 0; u < 2; u++) begin
              longint yr, yi, vr, vi;
              yr = sx(tin_data, 64 * u, 32);
              yi = sx(tin_data, 64 * u + 32, 32);
              vr = rre[t][tin_idx];
              vi = rim[t][tin_idx];
              are[t][u] = sat(are[t][u] + rne(yr * vr + yi * vi, 15), 32);
              aim[t][u] = sat(aim[t][u] + rne(yi * vr - yr * vi, 15), 32);
              if (tin_sel[0]) begin
                pre[t][u] = sat(rne(are[t][u], 8), 16);
                pim[t][u] = sat(rne(aim[t][u], 8), 16);
                are[t][u] = 0;
                aim[t][u] = 0;
              end
            end
            if (tin_sel[0])
              last_p[t] = 1;
          end
        end

        4'd15: begin
          for (int t = 0; t < 16; t++) begin
            if (!active[t])
              continue;
            if (last_p[t])
              tile_data[128 * t +: 128] <= {32'd0, pack16(pre[t][1], pim[t][1]), 32'd0, pack16(pre[t][0], pim[t][0])};
            else
              tile_data[128 * t +: 128] <= {pack32(yre[t][1], yim[t][1]), pack32(yre[t][0], yim[t][0])};
            tile_valid[t] <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end

    // step the UADD sums through their extra cycles
    uadd_valid[0] <= uadd_new_valid;
    uadd_data[0] <= uadd_new_data;
    for (int k = 1; k < UADD_EXTRA; k++) begin
      uadd_valid[k] <= uadd_valid[k - 1];
      uadd_data[k] <= uadd_data[k - 1];
    end
    for (int t = 0; t < 16; t++) begin
      if (uadd_valid[UADD_EXTRA - 1][t]) begin
        tile_data[128 * t +: 128] <= uadd_data[UADD_EXTRA - 1][128 * t +: 128];
        tile_valid[t] <= 1'b1;
      end
    end
  end

  initial
    for (int k = 0; k < UADD_EXTRA; k++)
      uadd_valid[k] = 16'd0;

endmodule
