// Rotation and reciprocal store

module epc_seq_coef (
  input         clk,
  input         scan_en,
  input  [7:0]  write_low,
  input  [7:0]  write_high,
  input  [61:0] write_data,
  input  [1:0]  read_address,
  output [61:0] even_data,
  output [61:0] odd_data
);

  // Eight entries of two 31-bit halves. A step keeps {s.im, s.re, c} of
  // pair k in entry k; after the sweeps entry k keeps D[2k] low and
  // D[2k+1] high.
  wire [15:0]  half_clk;
  wire [495:0] entries;

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      reg [30:0] low;
      reg [30:0] high;

      epc_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (write_low[e]),
        .test_enable (scan_en),
        .gated_clk   (half_clk[2*e])
      );

      epc_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (write_high[e]),
        .test_enable (scan_en),
        .gated_clk   (half_clk[2*e+1])
      );

      always @(posedge half_clk[2*e])
        low <= write_data[30:0];

      always @(posedge half_clk[2*e+1])
        high <= write_data[61:31];

      assign entries[62*e +: 62] = {high, low};
    end
  endgenerate

  // Read an even and an odd entry
  assign even_data = entries[124*read_address +: 62];
  assign odd_data = entries[124*read_address+62 +: 62];

endmodule
