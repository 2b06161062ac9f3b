// Two-entry gated FIFO

module epc_strip_fifo #(
  parameter WIDTH = 128
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              clear,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output             out_valid,
  output [WIDTH-1:0] out_data,
  output [1:0]       count
);

  reg             write_pointer;
  reg             read_pointer;
  reg  [1:0]      fill;
  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;
  wire            entry0_clk;
  wire            entry1_clk;

  // Move the pointers
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fill <= 2'd0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      fill <= fill + {1'b0, push} - {1'b0, pop};
    end
  end

  // Store each entry behind its own gate
  epc_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (push && !write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  epc_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (push && write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk)
    entry0 <= push_data;

  always @(posedge entry1_clk)
    entry1 <= push_data;

  assign out_valid = (fill != 2'd0);
  assign out_data = read_pointer ? entry1 : entry0;
  assign count = fill;

endmodule
