// Broadcast fanout register

module epc_strip_broadcast (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              in_valid,
  input      [3:0]   in_op,
  input      [3:0]   in_idx,
  input      [3:0]   in_sel,
  input      [127:0] in_data,
  output reg         out_valid,
  output reg [3:0]   out_op,
  output reg [3:0]   out_idx,
  output reg [3:0]   out_sel,
  output reg [127:0] out_data
);

  wire field_clk;

  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  // Load the fields only with an operation, and clear the small ones in reset
  epc_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always @(posedge field_clk) begin
    if (!rst_n) begin
      out_op <= 4'd0;
      out_idx <= 4'd0;
      out_sel <= 4'd0;
    end else begin
      out_op <= in_op;
      out_idx <= in_idx;
      out_sel <= in_sel;
    end
  end

  always @(posedge field_clk)
    out_data <= in_data;

endmodule
