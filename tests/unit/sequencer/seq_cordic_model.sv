// Behavioural CORDIC unit for the sequencer testbench

module epc_cordic (
  input               clk,
  input               rst_n,
  input               in_valid,
  input       [2:0]   in_pair,
  input       [63:0]  in_offdiag,
  input       [31:0]  in_diag_p,
  input       [31:0]  in_diag_q,
  output logic        out_valid,
  output logic [2:0]  out_pair,
  output logic [19:0] out_c,
  output logic [39:0] out_s
);

  localparam int LATENCY = 40;
  localparam longint KINV = 159188;

  longint atan [16];
  logic [85:0] queue [$];
  longint cycle;

  initial begin
    for (int i = 0; i < 16; i++)
      atan[i] = longint'($floor($atan(2.0 ** -i) * (2.0 ** 19) / 3.14159265358979323846 + 0.5));
    cycle = 0;
  end

  function automatic longint rne(longint x, int n);
    if (n == 0)
      return x;
    return (x + (longint'(1) <<< (n - 1))) >>> n;
  endfunction

  function automatic longint scale(longint x, int k);
    if (k >= 0)
      return x <<< k;
    return rne(x, -k);
  endfunction

  function automatic int msb(longint x);
    int bits;
    bits = 0;
    while (x > 1) begin
      x = x >>> 1;
      bits++;
    end
    return bits;
  endfunction

  function automatic logic [59:0] rotation(longint bre, longint bim, longint a, longint e);
    longint x, y, z, next, magnitude, pre, pim, m, b2, d1, c, sn, sre, sim, half, theta;
    int k1, k2, top;
    bit flip;
    bit directions [16];

    if (bre == 0 && bim == 0)
      return {40'd0, 20'd262144};

    // pass 1, vectoring on b
    k1 = 16 - msb((bre < 0 ? -bre : bre) > (bim < 0 ? -bim : bim) ? (bre < 0 ? -bre : bre) : (bim < 0 ? -bim : bim));
    x = scale(bre, k1);
    y = scale(bim, k1);
    flip = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      flip = 1;
    end
    for (int i = 0; i < 16; i++) begin
      directions[i] = (y >= 0);
      if (y >= 0) begin
        next = x + (y >>> i);
        y = y - (x >>> i);
      end else begin
        next = x - (y >>> i);
        y = y + (x >>> i);
      end
      x = next;
    end
    magnitude = x;

    // phase replay
    pre = KINV;
    pim = 0;
    for (int i = 0; i < 16; i++) begin
      if (directions[i]) begin
        next = pre + (pim >>> i);
        pim = pim - (pre >>> i);
      end else begin
        next = pre - (pim >>> i);
        pim = pim + (pre >>> i);
      end
      pre = next;
    end
    if (flip) begin
      pre = -pre;
      pim = -pim;
    end

    // inter-pass stage
    m = rne(magnitude * KINV, 18);
    b2 = 2 * m;
    d1 = (e - a < 0) ? a - e : e - a;
    top = msb(b2);
    if (d1 > 0 && msb(d1) + k1 > top)
      top = msb(d1) + k1;
    k2 = 16 - top;
    x = scale(d1, k1 + k2);
    y = scale(b2, k2);

    // pass 2, vectoring with angle
    z = 0;
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + atan[i];
      end else begin
        next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - atan[i];
      end
      x = next;
    end
    half = rne(z, 1);
    theta = (e - a >= 0) ? half : -half;

    // pass 3, rotation
    x = KINV;
    y = 0;
    z = theta;
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - atan[i];
      end else begin
        next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + atan[i];
      end
      x = next;
    end
    c = x;
    sn = y;
    sre = rne(sn * pre, 18);
    sim = rne(-(sn * pim), 18);
    return {sim[19:0], sre[19:0], c[19:0]};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    out_valid <= 1'b0;
    if (!rst_n) begin
      queue.delete();
    end else begin
      if (in_valid)
        queue.push_back({cycle[22:0] + 23'(LATENCY), in_pair,
          rotation($signed(in_offdiag[31:0]), $signed(in_offdiag[63:32]), $signed(in_diag_p), $signed(in_diag_q))});
      if (queue.size() > 0 && queue[0][85:63] == cycle[22:0]) begin
        out_valid <= 1'b1;
        out_pair <= queue[0][62:60];
        {out_s, out_c} <= queue[0][59:0];
        void'(queue.pop_front());
      end
    end
  end

endmodule
