// Broadcast register

module epc_seq_bcast (
  input          clk,
  input          scan_en,
  input          rst_n,
  input          issue,
  input  [3:0]   op,
  input  [3:0]   idx,
  input  [3:0]   sel,
  input  [4:0]   source,
  input  [127:0] control_data,
  input  [127:0] feed_data,
  input  [127:0] gin_data,
  input  [127:0] ein_data,
  input  [127:0] gather_data,
  output reg         bcast_valid,
  output reg [3:0]   bcast_op,
  output reg [3:0]   bcast_idx,
  output reg [3:0]   bcast_sel,
  output reg [127:0] bcast_data
);

  // Source bits select control fields, row feed, gin, ein and gather
  wire field_clk;

  wire [127:0] data =
    (control_data & {128{source[0]}}) |
    (feed_data & {128{source[1]}}) |
    (gin_data & {128{source[2]}}) |
    (ein_data & {128{source[3]}}) |
    (gather_data & {128{source[4]}});

  always @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_op <= 4'd0;
    end else begin
      bcast_valid <= issue;
      bcast_op <= issue ? op : 4'd0;
    end
  end

  // Hold the operands between operations
  epc_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always @(posedge field_clk) begin
    bcast_idx <= idx;
    bcast_sel <= sel;
    bcast_data <= data;
  end

endmodule
