// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  integer reset_cycles = 4;
  localparam SETTLE_CYCLES = 4;
  localparam WINDOW_CYCLES = 300;
  localparam WAIT_LIMIT = 64;

  // Clocks as in the node bench, hclk drifting against clk
  reg clk = 1'b0;
  reg hclk = 1'b0;
  always #0.508625 clk = ~clk;
  initial begin
    #1.3;
    forever #2 hclk = ~hclk;
  end

  reg          rst_n = 1'b0;
  reg          hresetn = 1'b0;
  reg          ahb_hsel = 1'b0;
  reg  [11:0]  ahb_haddr = 12'd0;
  reg  [1:0]   ahb_htrans = 2'd0;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire         chan_in_ready;
  wire [127:0] prec_out_data;
  wire         prec_out_valid;
  wire         up_rx_credit;
  wire [127:0] up_tx_data;
  wire         up_tx_valid;
  wire         up_node_ready;
  wire [127:0] dn_tx_data;
  wire         dn_tx_valid;
  wire         dn_rx_credit;
  wire         dn_node_ready;
  wire [223:0] scan_out;

  // Loop the slave's ready back as the bus ready
  epc_top dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .chan_in_data   (128'd0),
    .chan_in_valid  (1'b0),
    .chan_in_ready  (chan_in_ready),
    .prec_out_data  (prec_out_data),
    .prec_out_valid (prec_out_valid),
    .prec_out_ready (1'b1),
    .up_rx_data     (128'd0),
    .up_rx_valid    (1'b0),
    .up_rx_credit   (up_rx_credit),
    .up_tx_data     (up_tx_data),
    .up_tx_valid    (up_tx_valid),
    .up_tx_credit   (1'b0),
    .up_node_ready  (up_node_ready),
    .up_peer_ready  (1'b1),
    .dn_tx_data     (dn_tx_data),
    .dn_tx_valid    (dn_tx_valid),
    .dn_tx_credit   (1'b0),
    .dn_rx_data     (128'd0),
    .dn_rx_valid    (1'b0),
    .dn_rx_credit   (dn_rx_credit),
    .dn_node_ready  (dn_node_ready),
    .dn_peer_ready  (1'b1),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (224'd0),
    .scan_out       (scan_out)
  );

  // Control outputs of the top and of every tile
  localparam CONTROLS = 8 + 48;

`define TILE_VALIDS(tile) dut.tile.gather_valid, dut.tile.ring_out_valid, dut.tile.pair_out_valid

  wire [CONTROLS-1:0] controls = {
    `TILE_VALIDS(u_tile_b7), `TILE_VALIDS(u_tile_b6), `TILE_VALIDS(u_tile_b5), `TILE_VALIDS(u_tile_b4),
    `TILE_VALIDS(u_tile_b3), `TILE_VALIDS(u_tile_b2), `TILE_VALIDS(u_tile_b1), `TILE_VALIDS(u_tile_b0),
    `TILE_VALIDS(u_tile_t7), `TILE_VALIDS(u_tile_t6), `TILE_VALIDS(u_tile_t5), `TILE_VALIDS(u_tile_t4),
    `TILE_VALIDS(u_tile_t3), `TILE_VALIDS(u_tile_t2), `TILE_VALIDS(u_tile_t1), `TILE_VALIDS(u_tile_t0),
    dn_node_ready, dn_rx_credit, dn_tx_valid, up_node_ready,
    up_tx_valid, up_rx_credit, prec_out_valid, chan_in_ready
  };

  string control_names [0:CONTROLS-1];
  string tile_names [0:15];
  integer index;
  initial begin
    control_names[0] = "chan_in_ready";
    control_names[1] = "prec_out_valid";
    control_names[2] = "up_rx_credit";
    control_names[3] = "up_tx_valid";
    control_names[4] = "up_node_ready";
    control_names[5] = "dn_tx_valid";
    control_names[6] = "dn_rx_credit";
    control_names[7] = "dn_node_ready";
    for (index = 0; index < 8; index = index + 1) begin
      tile_names[index] = $sformatf("u_tile_t%0d", index);
      tile_names[8 + index] = $sformatf("u_tile_b%0d", index);
    end
    for (index = 0; index < 16; index = index + 1) begin
      control_names[8 + 3*index] = {tile_names[index], ".pair_out_valid"};
      control_names[9 + 3*index] = {tile_names[index], ".ring_out_valid"};
      control_names[10 + 3*index] = {tile_names[index], ".gather_valid"};
    end
  end

  // Count clk cycles from the first rising edge, and those after rst_n
  integer cycle = 0;
  integer release_cycle = -1;
  integer first_unknown [0:CONTROLS-1];
  integer unknown_cycles [0:CONTROLS-1];
  integer data_unknown = 0;
  integer scan_unknown = 0;
  reg     window_done = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    for (index = 0; index < CONTROLS; index = index + 1) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end
  end

  // Check the core's outputs on each falling edge of clk, from the
  // cycle in which they must hold their reset values
  always @(negedge clk) begin
    if (cycle >= SETTLE_CYCLES && !window_done) begin
      for (int signal = 0; signal < CONTROLS; signal = signal + 1) begin
        if (controls[signal] !== 1'b0 && controls[signal] !== 1'b1) begin
          unknown_cycles[signal] = unknown_cycles[signal] + 1;
          if (first_unknown[signal] < 0) begin
            first_unknown[signal] = cycle;
            $display("four-state bench: %s is %b at clk cycle %0d", control_names[signal], controls[signal], cycle);
          end
        end
      end
      if ((prec_out_valid === 1'b1 && ^prec_out_data === 1'bx)
          || (up_tx_valid === 1'b1 && ^up_tx_data === 1'bx)
          || (dn_tx_valid === 1'b1 && ^dn_tx_data === 1'bx)) begin
        data_unknown = data_unknown + 1;
      end
      if (^scan_out === 1'bx) begin
        scan_unknown = scan_unknown + 1;
      end
    end
  end

  // AHB-Lite outputs on each falling edge of hclk once hresetn is high
  integer host_checks = 0;
  integer host_unknown = 0;
  always @(negedge hclk) begin
    if (hresetn === 1'b1 && !window_done) begin
      host_checks = host_checks + 1;
      if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) begin
        if (host_unknown == 0) begin
          $display("four-state bench: ahb_hreadyout %b, ahb_hresp %b at %0.1f ns", ahb_hreadyout, ahb_hresp, $realtime);
        end
        host_unknown = host_unknown + 1;
      end
    end
  end

  // One read, with the address phase from this falling edge of hclk.
  // The data must be known when the slave ends the data phase.
  integer read_failures = 0;
  task automatic read_register(input [11:0] address, input string name);
    integer waits;
    begin
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'd2;
      waits = 0;
      while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
        @(negedge hclk);
        waits = waits + 1;
      end
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
        @(negedge hclk);
        waits = waits + 1;
      end
      if (waits >= WAIT_LIMIT) begin
        $display("four-state bench: read of %s not ended after %0d hclk cycles", name, WAIT_LIMIT);
        read_failures = read_failures + 1;
      end else if (^ahb_hrdata === 1'bx || ahb_hresp !== 1'b0) begin
        $display("four-state bench: read of %s gives %h, ahb_hresp %b", name, ahb_hrdata, ahb_hresp);
        read_failures = read_failures + 1;
      end else begin
        $display("four-state bench: %s reads %h", name, ahb_hrdata);
      end
    end
  endtask

  task automatic read_all;
    begin
      read_register(12'h000, "ID");
      read_register(12'h004, "CTRL");
      read_register(12'h008, "LAYERS");
      read_register(12'h00c, "SIGMA2");
      read_register(12'h010, "STATUS");
      read_register(12'h014, "ERROR");
      read_register(12'h018, "DONE");
      read_register(12'h01c, "ABORTS");
      read_register(12'h020, "SHIFT");
    end
  endtask

  // Hold both resets for the specification's shortest reset from time
  // zero, or as long as +reset_cycles asks, and release them on a falling
  // edge
  initial begin
    if ($value$plusargs("reset_cycles=%d", reset_cycles)) begin
      $display("four-state bench: resets held for %0d cycles", reset_cycles);
    end
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    $display("four-state bench: rst_n released after clk cycle %0d", cycle);
  end

  // Release hresetn on hclk, read every register in the first cycles
  // after it and again at the end of the window
  initial begin
    repeat (reset_cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    $display("four-state bench: hresetn released at %0.1f ns", $realtime);
    read_all();
    wait (release_cycle >= 0 && cycle >= release_cycle + WINDOW_CYCLES - 40);
    @(negedge hclk);
    read_all();
    wait (cycle >= release_cycle + WINDOW_CYCLES);
    window_done = 1'b1;
    @(negedge clk);

    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (unknown_cycles[index] > 0) begin
        $display("unknown: %s first at clk cycle %0d, %0d of the checked cycles", control_names[index],
                 first_unknown[index], unknown_cycles[index]);
      end
    end
    if (host_unknown > 0) begin
      $display("unknown: ahb_hreadyout or ahb_hresp in %0d hclk cycles", host_unknown);
    end
    if (read_failures > 0) begin
      $display("unknown: %0d register reads failed", read_failures);
    end
    if (data_unknown > 0) begin
      $display("unknown: output data while its valid is high in %0d cycles", data_unknown);
    end
    $display("four-state bench: %0d control outputs checked on clk cycles %0d to %0d, AHB-Lite outputs on %0d hclk cycles",
             CONTROLS, SETTLE_CYCLES, cycle - 1, host_checks);
    $display("four-state bench: scan_out unknown in %0d cycles, which functional mode allows", scan_unknown);
    $display("four-state bench: done");
    $finish;
  end

endmodule
