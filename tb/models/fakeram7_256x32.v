// Behavioural model of fakeram7_256x32

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] memory [0:255];
  integer word;

  // Read the old word, write the whole word, hold rd_out while idle
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      // Spoil the array on an unknown control or address, because the
      // macro may then have written any word.
      rd_out <= {32{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= {32{1'bx}};
      end
    end
  end

endmodule
