// Behavioural model of ICGx2_ASAP7_75t_R

module ICGx2_ASAP7_75t_R (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable_latched;

  // Latch is open while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
