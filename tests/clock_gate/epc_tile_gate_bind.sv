// Root clock gate check in every tile

bind epc_tile epc_tile_gate_check gate_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .tile_index    (tile_index),
  .bcast_valid   (bcast_valid),
  .bcast_op      (bcast_op),
  .bcast_width   (bcast_data[4:0]),
  .ring_in_valid (ring_in_valid),
  .pair_in_valid (pair_in_valid),
  .clk_root      (clk_root)
);
