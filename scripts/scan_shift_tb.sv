// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam CHAINS = 224;
`else
  localparam CHAINS = 12;
`endif
  localparam MOST_CYCLES = 4096;

  reg               clk = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Shift at 100 MHz
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  epc_top dut (
    .clk            (clk),
    .hclk           (clk),
    .rst_n          (1'b1),
    .hresetn        (1'b1),
    .chan_in_data   (128'd0),
    .chan_in_valid  (1'b0),
    .chan_in_ready  (),
    .prec_out_data  (),
    .prec_out_valid (),
    .prec_out_ready (1'b0),
    .up_rx_data     (128'd0),
    .up_rx_valid    (1'b0),
    .up_rx_credit   (),
    .up_tx_data     (),
    .up_tx_valid    (),
    .up_tx_credit   (1'b0),
    .up_node_ready  (),
    .up_peer_ready  (1'b0),
    .dn_tx_data     (),
    .dn_tx_valid    (),
    .dn_tx_credit   (1'b0),
    .dn_rx_data     (128'd0),
    .dn_rx_valid    (1'b0),
    .dn_rx_credit   (),
    .dn_node_ready  (),
    .dn_peer_ready  (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd0),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (),
    .ahb_hrdata     (),
    .ahb_hresp      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  epc_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .tile_index     (4'd0),
    .bcast_valid    (1'b0),
    .bcast_op       (4'd0),
    .bcast_idx      (4'd0),
    .bcast_sel      (4'd0),
    .bcast_data     (128'd0),
    .gather_valid   (),
    .gather_data    (),
    .ring_in_valid  (1'b0),
    .ring_in_idx    (4'd0),
    .ring_in_tag    (4'd0),
    .ring_in_data   (96'd0),
    .ring_out_valid (),
    .ring_out_idx   (),
    .ring_out_tag   (),
    .ring_out_data  (),
    .pair_in_valid  (1'b0),
    .pair_in_idx    (4'd0),
    .pair_in_data   (96'd0),
    .pair_out_valid (),
    .pair_out_idx   (),
    .pair_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // Expected {inverted, length} of each chain
  reg  [31:0]       expected [0:CHAINS-1];
  reg  [CHAINS-1:0] sent [0:MOST_CYCLES-1];
  reg  [31:0]       state [0:CHAINS-1];
  integer           checked [0:CHAINS-1];
  integer           wrong [0:CHAINS-1];
  integer           first_wrong [0:CHAINS-1];
  reg               first_seen [0:CHAINS-1];
  reg               first_wanted [0:CHAINS-1];
  string            expect_file;
  integer           cycles;
  integer           cycle;
  integer           chain;
  integer           length;
  reg               want;

  // Next bit of a chain's own xorshift sequence
  function automatic reg next_bit(input integer index);
    reg [31:0] value;
    value = state[index];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[index] = value;
    next_bit = value[0];
  endfunction

  initial begin
    if (!$value$plusargs("expect=%s", expect_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan shift bench: error, +expect and +cycles are needed");
      $finish;
    end
    if (cycles > MOST_CYCLES) begin
      $display("scan shift bench: error, %0d cycles asked, at most %0d", cycles, MOST_CYCLES);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      expected[chain] = 32'hffffffff;
    end
    $readmemh(expect_file, expected);

    // seed every chain differently
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (expected[chain] === 32'hffffffff || ^expected[chain] === 1'bx) begin
        $display("scan shift bench: error, no expectation for chain %0d", chain);
        $finish;
      end
      state[chain] = 32'h9e3779b9 * (chain + 1) + 32'h6d2b79f5;
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    $display("scan shift bench: %0d chains, %0d shift cycles", CHAINS, cycles);

    // Drive each chain before the rising edge and sample after the
    // falling edge, where the last flop holds the bit sent length cycles
    // earlier.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      scan_in[chain] = next_bit(chain);
    end
    sent[0] = scan_in;
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(posedge clk);
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = expected[chain][15:0];
        if (cycle >= length) begin
          want = sent[cycle - length][chain] ^ expected[chain][16];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== want) begin
            wrong[chain] = wrong[chain] + 1;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
              first_seen[chain] = scan_out[chain];
              first_wanted[chain] = want;
            end
          end
        end
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = next_bit(chain);
      end
      sent[cycle] = scan_in;
      if (cycle % 100 == 0) begin
        $display("scan shift bench: %0d of %0d cycles", cycle, cycles);
      end
    end

    // one line for each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (checked[chain] == 0) begin
        $display("chain %0d: no bit checked", chain);
      end else if (wrong[chain] == 0) begin
        $display("chain %0d: ok, %0d bits", chain, checked[chain]);
      end else begin
        $display("chain %0d: %0d of %0d bits wrong, the first at cycle %0d (%b where %b was expected)",
                 chain, wrong[chain], checked[chain], first_wrong[chain], first_seen[chain], first_wanted[chain]);
      end
    end
    $display("scan shift bench: done");
    $finish;
  end

endmodule
