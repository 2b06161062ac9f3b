// Two-entry skid buffer

module epc_strip_skid #(
  parameter WIDTH = 128
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              clear,
  input              in_valid,
  input  [WIDTH-1:0] in_data,
  output             in_ready,
  output             out_valid,
  output [WIDTH-1:0] out_data,
  input              out_ready
);

  localparam GROUPS = (WIDTH + 31) / 32;

  reg             out_valid_q;
  reg [WIDTH-1:0] out_data_q;
  reg             skid_valid_q;
  reg [WIDTH-1:0] skid_data_q;
  reg             ready_q;
  reg [GROUPS-1:0] select_q;
  wire            out_clk;
  wire            skid_clk;

  // Take a beat while the skid entry is empty. The output register moves
  // whenever it is empty or its beat is taken, first from the skid entry.
  wire accept = in_valid && ready_q;
  wire move = !out_valid_q || out_ready;
  wire load_out = move && (skid_valid_q || accept);
  wire load_skid = accept && !move;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (move)
        out_valid_q <= skid_valid_q || accept;
      if (move)
        skid_valid_q <= 1'b0;
      else if (accept)
        skid_valid_q <= 1'b1;
    end
  end

  // Keep the ready in a flop of its own, the inverse of the skid entry's
  // valid. The ready crosses the strip, while the valid also selects every
  // data bit here.
  always @(posedge clk) begin
    if (!rst_n || clear)
      ready_q <= 1'b1;
    else if (move)
      ready_q <= 1'b1;
    else if (accept)
      ready_q <= 1'b0;
  end

  // Keep a copy of the skid entry's valid for every 32 bits of the output
  // register, so that no single flop selects the whole word
  always @(posedge clk) begin
    if (!rst_n || clear)
      select_q <= {GROUPS{1'b0}};
    else if (move)
      select_q <= {GROUPS{1'b0}};
    else if (accept)
      select_q <= {GROUPS{1'b1}};
  end

  // Load the data registers behind gates
  epc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      localparam LOW = group * 32;
      localparam SIZE = (WIDTH - LOW < 32) ? WIDTH - LOW : 32;

      always @(posedge out_clk)
        out_data_q[LOW +: SIZE] <= select_q[group] ? skid_data_q[LOW +: SIZE] : in_data[LOW +: SIZE];
    end
  endgenerate

  epc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk)
    skid_data_q <= in_data;

  assign in_ready = ready_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
