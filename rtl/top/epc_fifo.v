// Synchronous FIFO

module epc_fifo #(
  parameter WIDTH = 128,
  parameter DEPTH = 8,
  parameter POINTER_WIDTH = 3
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input                    clear,
  input                    push,
  input  [WIDTH-1:0]       push_data,
  input                    pop,
  output                   out_valid,
  output [WIDTH-1:0]       out_data,
  output [POINTER_WIDTH:0] count
);

  // DEPTH must be 2 ** POINTER_WIDTH. The count is kept in its own
  // register, because a difference of the pointers is too late for the
  // credit logic that adds it up.
  reg  [POINTER_WIDTH-1:0] write_pointer;
  reg  [DEPTH-1:0]         read_select;
  reg  [POINTER_WIDTH:0]   held;
  wire [WIDTH*DEPTH-1:0]   words;
  wire                     full;
  wire                     write_enable;
  wire                     read_enable;
  wire [WIDTH-1:0]         selected [0:DEPTH];

  assign count = held;
  assign full = held[POINTER_WIDTH];
  assign out_valid = (held != {(POINTER_WIDTH + 1){1'b0}});
  assign write_enable = push & ~full & ~clear;
  assign read_enable = pop & out_valid;

  // Advance pointers and count
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_select <= {{(DEPTH - 1){1'b0}}, 1'b1};
      held <= {(POINTER_WIDTH + 1){1'b0}};
    end else begin
      if (write_enable)
        write_pointer <= write_pointer + 1'b1;
      if (read_enable)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      if (write_enable && !read_enable)
        held <= held + 1'b1;
      else if (read_enable && !write_enable)
        held <= held - 1'b1;
    end
  end

  // Store words behind one clock gate each
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire             entry_write;
      wire             entry_clock;
      reg  [WIDTH-1:0] word;

      assign entry_write = write_enable & (write_pointer == entry);

      epc_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        word <= push_data;
      end

      assign words[entry*WIDTH +: WIDTH] = word;
    end
  endgenerate

  // Select the oldest word. The read side keeps a one-hot pointer, so that
  // each select bit drives one AND-OR row instead of a decoder.
  assign selected[0] = {WIDTH{1'b0}};

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_select
      assign selected[entry + 1] = selected[entry] | (words[entry*WIDTH +: WIDTH] & {WIDTH{read_select[entry]}});
    end
  endgenerate

  assign out_data = selected[DEPTH];

endmodule
