// Column tags of the circle ordering

module epc_seq_tags (
  input         clk,
  input         scan_en,
  input         load,
  input         turn,
  input  [3:0]  half,
  output reg [63:0] tags
);

  // Tag of tile t in bits 4t+3:4t, t0..t7 at 0..7 and b0..b7 at 8..15
  wire        tag_clk;
  wire [63:0] start;
  wire [63:0] shifted;

  epc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (load || turn),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  // Start t_k on column k and b_k on column m + k; after a step t0 stays,
  // t1 takes b0, t_k takes t_(k-1), b_(m-1) takes t_(m-1) and b_k takes
  // b_(k+1).
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_ring
      assign start[4*k +: 4] = k;
      assign start[4*(8+k) +: 4] = half + k;

      if (k == 0) begin : g_first
        assign shifted[3:0] = tags[3:0];
      end else if (k == 1) begin : g_wrap
        assign shifted[7:4] = tags[35:32];
      end else begin : g_along
        assign shifted[4*k +: 4] = tags[4*(k-1) +: 4];
      end

      if (k == 7) begin : g_corner
        assign shifted[63:60] = tags[31:28];
      end else begin : g_turn
        assign shifted[4*(8+k) +: 4] = (half == k + 1) ? tags[4*k +: 4] : tags[4*(9+k) +: 4];
      end
    end
  endgenerate

  always @(posedge tag_clk)
    tags <= load ? start : shifted;

endmodule
