// Event counter, 32 bits

module epc_strip_counter (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [4:0]  add,
  output [31:0] count
);

  reg [7:0] byte0;
  reg [7:0] byte1;
  reg [7:0] byte2;
  reg [7:0] byte3;
  reg       full1;
  reg       full2;
  wire      count_clk;

  // Carry through the upper bytes by flags kept beside them, so that no
  // path runs through all 32 bits
  wire [8:0] sum0 = {1'b0, byte0} + {4'd0, add};
  wire       carry1 = sum0[8];
  wire       carry2 = carry1 && full1;
  wire       carry3 = carry2 && full2;

  // Clock the counter only on an event
  epc_clock_gate u_gate (
    .clk         (clk),
    .enable      (add != 5'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    if (!rst_n) begin
      byte0 <= 8'd0;
      byte1 <= 8'd0;
      byte2 <= 8'd0;
      byte3 <= 8'd0;
      full1 <= 1'b0;
      full2 <= 1'b0;
    end else begin
      byte0 <= sum0[7:0];
      if (carry1) begin
        byte1 <= byte1 + 8'd1;
        full1 <= (byte1 == 8'hfe);
      end
      if (carry2) begin
        byte2 <= byte2 + 8'd1;
        full2 <= (byte2 == 8'hfe);
      end
      if (carry3)
        byte3 <= byte3 + 8'd1;
    end
  end

  assign count = {byte3, byte2, byte1, byte0};

endmodule
