// Tile model for the strip bench

// It keeps the tile's ports and passes ring and partner entries on a cycle
// later, which is all the strip bench needs of it.
module epc_tile #(
  parameter MAC_UNITS = 2
) (
  input          clk,
  input          rst_n,
  input  [3:0]   tile_index,
  input          bcast_valid,
  input  [3:0]   bcast_op,
  input  [3:0]   bcast_idx,
  input  [3:0]   bcast_sel,
  input  [127:0] bcast_data,
  output         gather_valid,
  output [127:0] gather_data,
  input          ring_in_valid,
  input  [3:0]   ring_in_idx,
  input  [3:0]   ring_in_tag,
  input  [95:0]  ring_in_data,
  output         ring_out_valid,
  output [3:0]   ring_out_idx,
  output [3:0]   ring_out_tag,
  output [95:0]  ring_out_data,
  input          pair_in_valid,
  input  [3:0]   pair_in_idx,
  input  [95:0]  pair_in_data,
  output         pair_out_valid,
  output [3:0]   pair_out_idx,
  output [95:0]  pair_out_data,
  input          scan_en,
  input  [11:0]  scan_in,
  output [11:0]  scan_out
);

  logic [104:0] ring_q;
  logic [100:0] pair_q;

  always @(posedge clk) begin
    ring_q <= {ring_in_valid, ring_in_idx, ring_in_tag, ring_in_data};
    pair_q <= {pair_in_valid, pair_in_idx, pair_in_data};
  end

  assign gather_valid = 1'b0;
  assign gather_data = {124'd0, tile_index};
  assign {ring_out_valid, ring_out_idx, ring_out_tag, ring_out_data} = ring_q;
  assign {pair_out_valid, pair_out_idx, pair_out_data} = pair_q;
  assign scan_out = scan_in;

endmodule
