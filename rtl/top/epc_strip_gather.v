// Gather register of four tiles

module epc_strip_gather #(
  parameter PASS_VALID = 0
) (
  input              clk,
  input              scan_en,
  input      [3:0]   in_valid,
  input      [511:0] in_data,
  output     [3:0]   out_valid,
  output     [511:0] out_data
);

  // Copy each tile's gather output a cycle late. A tile loads a new result
  // together with its gather_valid, so loading on that valid keeps an exact
  // copy. With PASS_VALID the valid goes on with the copy, so that a second
  // register of this kind can follow.
  genvar tile;
  generate
    if (PASS_VALID) begin : g_pass
      reg [3:0] valid_q;

      always @(posedge clk)
        valid_q <= in_valid;

      assign out_valid = valid_q;
    end else begin : g_end
      assign out_valid = 4'd0;
    end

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
