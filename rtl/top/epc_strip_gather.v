// Gather register of four tiles

module epc_strip_gather (
  input              clk,
  input              scan_en,
  input      [3:0]   in_valid,
  input      [511:0] in_data,
  output     [511:0] out_data
);

  // Copy each tile's gather output a cycle late. A tile loads a new result
  // together with its gather_valid, so loading on that valid keeps an exact
  // copy.
  genvar tile;
  generate
    for (tile = 0; tile < 4; tile = tile + 1) begin : g_tile
      wire        word_clk;
      reg [127:0] word;

      epc_clock_gate u_gate (
        .clk         (clk),
        .enable      (in_valid[tile]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk)
        word <= in_data[tile*128 +: 128];

      assign out_data[tile*128 +: 128] = word;
    end
  endgenerate

endmodule
