// Port activity of the tile's workload run

module epc_tile_test_dump;

  string  file = "tile_test.vcd";
  longint cycles = 2040;

  initial begin
    void'($value$plusargs("dump_file=%s", file));
    void'($value$plusargs("dump_cycles=%d", cycles));
    $dumpfile(file);
    $dumpvars(0, epc_tile_tb.dut.clk, epc_tile_tb.dut.rst_n, epc_tile_tb.dut.tile_index, epc_tile_tb.dut.scan_en,
              epc_tile_tb.dut.scan_in, epc_tile_tb.dut.bcast_valid, epc_tile_tb.dut.bcast_op, epc_tile_tb.dut.bcast_idx,
              epc_tile_tb.dut.bcast_sel, epc_tile_tb.dut.bcast_data, epc_tile_tb.dut.ring_in_valid,
              epc_tile_tb.dut.ring_in_idx, epc_tile_tb.dut.ring_in_tag, epc_tile_tb.dut.ring_in_data,
              epc_tile_tb.dut.pair_in_valid, epc_tile_tb.dut.pair_in_idx, epc_tile_tb.dut.pair_in_data);
  end

  // Stop after the cycles that layout may price
  always @(posedge epc_tile_tb.clk)
    if (epc_tile_tb.cycle == cycles) begin
      $dumpflush;
      $display("test dump: %0d cycles of the tile's inputs in %s", cycles, file);
      $finish;
    end

endmodule

// Bind beside the bench, which stays as it is
bind epc_tile_tb epc_tile_test_dump test_dump ();
