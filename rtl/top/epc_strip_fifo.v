// Small gated FIFO

module epc_strip_fifo #(
  parameter WIDTH = 128,
  parameter DEPTH = 2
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

  // DEPTH is 2 or 3
  localparam POINTER_WIDTH = (DEPTH > 2) ? 2 : 1;
  localparam integer LAST = DEPTH - 1;

  reg  [POINTER_WIDTH-1:0] write_pointer;
  reg  [POINTER_WIDTH-1:0] read_pointer;
  reg  [1:0]               fill;
  wire [WIDTH*DEPTH-1:0]   words;
  wire [WIDTH-1:0]         selected [0:DEPTH];

  // Move the pointers
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer <= {POINTER_WIDTH{1'b0}};
      fill <= 2'd0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == LAST[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
      fill <= fill + {1'b0, push} - {1'b0, pop};
    end
  end

  // Store each entry behind its own gate
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] word;

      epc_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer == entry),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        word <= push_data;

      assign words[entry*WIDTH +: WIDTH] = word;
    end
  endgenerate

  // Select the oldest entry
  assign selected[0] = {WIDTH{1'b0}};

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_select
      assign selected[entry + 1] = selected[entry] | (words[entry*WIDTH +: WIDTH] & {WIDTH{read_pointer == entry}});
    end
  endgenerate

  assign out_valid = (fill != 2'd0);
  assign out_data = selected[DEPTH];
  assign count = fill;

endmodule
