// Strip controller bench

// The strip runs inside epc_top with models of the sequencer, the tiles and
// the register unit. The bench drives rows and link messages, acts as both
// link peers, and checks the messages sent, the precoder rows, the counters
// and the slots in each role and through mismatches and aborts.
`timescale 1ns/1ps

module tb_strip;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b1;

  always #0.5 clk = ~clk;
  always #2 hclk = ~hclk;

  logic [127:0] chan_in_data = '0;
  logic         chan_in_valid = 1'b0;
  logic         chan_in_ready;
  logic [127:0] prec_out_data;
  logic         prec_out_valid;
  logic         prec_out_ready = 1'b1;
  logic [127:0] up_rx_data = '0;
  logic         up_rx_valid = 1'b0;
  logic         up_rx_credit;
  logic [127:0] up_tx_data;
  logic         up_tx_valid;
  logic         up_tx_credit = 1'b0;
  logic         up_node_ready;
  logic         up_peer_ready = 1'b0;
  logic [127:0] dn_tx_data;
  logic         dn_tx_valid;
  logic         dn_tx_credit = 1'b0;
  logic [127:0] dn_rx_data = '0;
  logic         dn_rx_valid = 1'b0;
  logic         dn_rx_credit;
  logic         dn_node_ready;
  logic         dn_peer_ready = 1'b0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [223:0] scan_out;

  epc_top dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .chan_in_data   (chan_in_data),
    .chan_in_valid  (chan_in_valid),
    .chan_in_ready  (chan_in_ready),
    .prec_out_data  (prec_out_data),
    .prec_out_valid (prec_out_valid),
    .prec_out_ready (prec_out_ready),
    .up_rx_data     (up_rx_data),
    .up_rx_valid    (up_rx_valid),
    .up_rx_credit   (up_rx_credit),
    .up_tx_data     (up_tx_data),
    .up_tx_valid    (up_tx_valid),
    .up_tx_credit   (up_tx_credit),
    .up_node_ready  (up_node_ready),
    .up_peer_ready  (up_peer_ready),
    .dn_tx_data     (dn_tx_data),
    .dn_tx_valid    (dn_tx_valid),
    .dn_tx_credit   (dn_tx_credit),
    .dn_rx_data     (dn_rx_data),
    .dn_rx_valid    (dn_rx_valid),
    .dn_rx_credit   (dn_rx_credit),
    .dn_node_ready  (dn_node_ready),
    .dn_peer_ready  (dn_peer_ready),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (224'd0),
    .scan_out       (scan_out)
  );

  int     failures = 0;
  int     passed = 0;
  int     failed = 0;
  int     scenario_failures;
  longint cycle = 0;
  int     guard;
  int     wait_limit = 200000;
  logic [127:0] tail_key;
  longint fabric_fall;
  longint written_back;
  bit     served;
  int     renumbered [0:9] = '{0, 1, 2, 3, 4, 5, 10, 11, 25, 26};

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string what);
    failures++;
    scenario_failures++;
    $display("  FAIL at cycle %0d: %s", cycle, what);
  endtask

  `define WAIT_FOR(condition) \
    begin \
      guard = 0; \
      while (!(condition) && guard < wait_limit) begin \
        @(posedge clk); \
        guard++; \
      end \
      if (!(condition)) \
        fail("time-out waiting for `condition"); \
    end

  //--------------------------------------------------------------------------
  // Rows and messages

  function automatic logic [127:0] row_beat(input int number, input int index);
    logic [127:0] beat;
    for (int lane = 0; lane < 4; lane++)
      beat[32*lane +: 32] = {number[7:0], index[7:0], lane[3:0], 12'h5a5} ^ (number * 32'h9e3779b1 + index * 32'h85ebca6b + lane);
    return beat;
  endfunction

  function automatic logic [127:0] masked(input logic [127:0] beat, input int index, input int layers);
    for (int lane = 0; lane < 4; lane++)
      if (4 * (index % 4) + lane >= layers)
        beat[32*lane +: 32] = '0;
    return beat;
  endfunction

  function automatic logic [127:0] row_sum(input int number, input int layers);
    logic [127:0] sum = '0;
    for (int i = 0; i < 64; i++)
      sum = sum ^ masked(row_beat(number, i), i, layers);
    return sum;
  endfunction

  function automatic int gram_count(input int layers);
    int half = (layers + 1) / 2;
    return 2 * half * half;
  endfunction

  function automatic int eigen_count(input int layers);
    int half = (layers + 1) / 2;
    int groups = (half + 1) / 2;
    return (2 * half + 1) * groups;
  endfunction

  function automatic logic [127:0] header(input int kind, input int subband, input int layers, input int shift);
    return {108'd0, shift[5:0], layers[4:0], subband[4:0], kind[3:0]};
  endfunction

  function automatic logic [127:0] link_beat(input int number, input int n);
    logic [31:0] a = 32'hc001d00d ^ (number * 7919 + n);
    logic [31:0] b = 32'h12345678 + n * 3;
    logic [31:0] c = 32'h0badf00d ^ n;
    return {number[15:0], n[15:0], a, b, c};
  endfunction

  function automatic logic [127:0] gram_sum(input int number, input int layers);
    logic [127:0] sum = '0;
    for (int n = 0; n < gram_count(layers); n++)
      sum = sum + link_beat(number, n);
    return sum;
  endfunction

  function automatic logic [127:0] eigen_sum(input int number, input int layers);
    logic [127:0] sum = '0;
    for (int n = 0; n < eigen_count(layers); n++)
      sum = sum ^ link_beat(number + 1000, n);
    return sum;
  endfunction

  //--------------------------------------------------------------------------
  // Row source, offering a beat three cycles in four

  int rows_sent = 0;
  int row_index = 0;
  int row_limit = 0;
  bit rows_on = 1'b0;

  always @(posedge clk) begin
    if (chan_in_valid && chan_in_ready) begin
      row_index++;
      if (row_index == 64) begin
        row_index = 0;
        rows_sent++;
      end
    end
    if (rows_on && rows_sent < row_limit) begin
      chan_in_valid <= ($urandom % 4) != 0;
      chan_in_data <= row_beat(rows_sent, row_index);
    end else begin
      chan_in_valid <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Link peers: each receiver returns a credit six cycles after a beat, and
  // each sender counts the node's credits

  logic [127:0] dn_got [0:4095];
  logic [127:0] up_got [0:4095];
  int           dn_got_count = 0;
  int           up_got_count = 0;
  logic [7:0]   dn_credit_pipe = '0;
  logic [7:0]   up_credit_pipe = '0;
  int           dn_initial = 0;
  int           up_initial = 0;
  int           up_rx_credits = 0;
  int           dn_rx_credits = 0;

  always @(posedge clk) begin
    if (dn_tx_valid) begin
      dn_got[dn_got_count] = dn_tx_data;
      dn_got_count++;
    end
    if (up_tx_valid) begin
      up_got[up_got_count] = up_tx_data;
      up_got_count++;
    end
    dn_credit_pipe <= {dn_credit_pipe[6:0], dn_tx_valid};
    up_credit_pipe <= {up_credit_pipe[6:0], up_tx_valid};
  end

  always @(posedge clk) begin
    if (dn_peer_ready && dn_node_ready && dn_initial < 8) begin
      dn_tx_credit <= 1'b1;
      dn_initial++;
    end else begin
      dn_tx_credit <= dn_credit_pipe[5] && dn_peer_ready;
    end
    if (!dn_peer_ready || !dn_node_ready)
      dn_initial = 0;
    if (up_peer_ready && up_node_ready && up_initial < 8) begin
      up_tx_credit <= 1'b1;
      up_initial++;
    end else begin
      up_tx_credit <= up_credit_pipe[5] && up_peer_ready;
    end
    if (!up_peer_ready || !up_node_ready)
      up_initial = 0;
  end

  always @(posedge clk) begin
    if (!(up_peer_ready && up_node_ready))
      up_rx_credits = 0;
    else if (up_rx_credit)
      up_rx_credits++;
    if (!(dn_peer_ready && dn_node_ready))
      dn_rx_credits = 0;
    else if (dn_rx_credit)
      dn_rx_credits++;
  end

  task automatic send_up(input logic [127:0] beat);
    `WAIT_FOR(up_rx_credits != 0)
    up_rx_credits--;
    up_rx_valid <= 1'b1;
    up_rx_data <= beat;
    @(posedge clk);
    up_rx_valid <= 1'b0;
  endtask

  task automatic send_dn(input logic [127:0] beat);
    `WAIT_FOR(dn_rx_credits != 0)
    dn_rx_credits--;
    dn_rx_valid <= 1'b1;
    dn_rx_data <= beat;
    @(posedge clk);
    dn_rx_valid <= 1'b0;
  endtask

  task automatic send_gram(input int number, input int layers);
    send_up(header(1, number % 18, layers, 0));
    for (int n = 0; n < gram_count(layers); n++)
      send_up(link_beat(number, n));
  endtask

  task automatic send_eigen(input int number, input int layers, input int shift);
    send_dn(header(2, number % 18, layers, shift));
    for (int n = 0; n < eigen_count(layers); n++)
      send_dn(link_beat(number + 1000, n));
  endtask

  //--------------------------------------------------------------------------
  // Precoder rows, with optional stalls, and the hold rule of the port

  logic [127:0] prec_got [0:8191];
  int           prec_count = 0;
  bit           prec_stalls = 1'b0;
  bit           prec_hold = 1'b0;
  logic         valid_before = 1'b0;
  logic         ready_before = 1'b0;
  logic [127:0] data_before = '0;

  always @(posedge clk) begin
    if (prec_out_valid && prec_out_ready) begin
      prec_got[prec_count] = prec_out_data;
      prec_count++;
    end
    prec_out_ready <= prec_hold ? 1'b0 : (prec_stalls ? ($urandom % 3 != 0) : 1'b1);
    if (valid_before && !ready_before && (!prec_out_valid || prec_out_data !== data_before))
      fail("prec_out dropped valid or changed its data before ready");
    valid_before <= prec_out_valid;
    ready_before <= prec_out_ready;
    data_before <= prec_out_data;
  end

  task automatic check_prec(input int first, input int number, input int layers, input logic [127:0] key);
    for (int i = 0; i < 64; i++)
      if (prec_got[first + i] !== (masked(row_beat(number, i), i, layers) ^ key)) begin
        fail($sformatf("precoder beat %0d of subband %0d", i, number));
        break;
      end
  endtask

  task automatic check_gram_out(input int first, input int number, input int layers, input logic [127:0] base);
    if (dn_got[first] !== header(1, number % 18, layers, 0))
      fail($sformatf("Gram header of subband %0d", number));
    for (int n = 0; n < gram_count(layers); n++)
      if (dn_got[first + 1 + n] !== base + n) begin
        fail($sformatf("Gram beat %0d of subband %0d", n, number));
        break;
      end
  endtask

  //--------------------------------------------------------------------------
  // Subbands served one at a time, for the renumbering scenarios. A message
  // number gives the header its subband (number mod 18) and the beats their
  // contents, and rows names the row set that the subband's slot holds.

  task automatic serve_middle(input int number, input int rows, input int layers, input int shift);
    int dn_first;
    int up_first;
    int prec_first;
    dn_first = dn_got_count;
    up_first = up_got_count;
    prec_first = prec_count;
    send_gram(number, layers);
    `WAIT_FOR(dn_got_count >= dn_first + 1 + gram_count(layers))
    if (dn_got_count < dn_first + 1 + gram_count(layers)) begin
      fail($sformatf("no Gram message of subband %0d sent downstream", number % 18));
      return;
    end
    if (dn_got[dn_first] !== header(1, number % 18, layers, 0))
      fail($sformatf("Gram header of subband %0d", number % 18));
    for (int n = 0; n < gram_count(layers); n++)
      if (dn_got[dn_first + 1 + n] !== row_sum(rows, layers) + gram_sum(number, layers) + n) begin
        fail($sformatf("Gram beat %0d of subband %0d", n, number % 18));
        break;
      end

    send_eigen(number, layers, shift);
    `WAIT_FOR(prec_count >= prec_first + 64 && up_got_count >= up_first + 1 + eigen_count(layers))
    if (prec_count < prec_first + 64) begin
      fail($sformatf("no precoder rows of subband %0d", number % 18));
      return;
    end
    check_prec(prec_first, rows, layers, eigen_sum(number, layers));
    if (up_got[up_first] !== header(2, number % 18, layers, shift))
      fail($sformatf("forwarded eigenvector header of subband %0d", number % 18));
    for (int n = 0; n < eigen_count(layers); n++)
      if (up_got[up_first + 1 + n] !== link_beat(number + 1000, n)) begin
        fail($sformatf("forwarded eigenvector beat %0d of subband %0d", n, number % 18));
        break;
      end
    $display("  subband %0d served from row set %0d at cycle %0d, ABORTS %0d", number % 18, rows, cycle,
             dut.abort_count);
  endtask

  task automatic serve_tail(input int number, input int rows, input int layers);
    int up_first;
    int prec_first;
    up_first = up_got_count;
    prec_first = prec_count;
    send_gram(number, layers);
    `WAIT_FOR(up_got_count >= up_first + 1 + eigen_count(layers) && prec_count >= prec_first + 64)
    if (up_got_count < up_first + 1 + eigen_count(layers) || prec_count < prec_first + 64) begin
      fail($sformatf("subband %0d not served: %0d beats sent upstream, %0d precoder beats", number % 18,
                     up_got_count - up_first, prec_count - prec_first));
      return;
    end
    tail_key = row_sum(rows, layers) ^ gram_sum(number, layers);
    if (up_got[up_first] !== header(2, number % 18, layers, number % 18 + 1))
      fail($sformatf("tail eigenvector header of subband %0d", number % 18));
    for (int n = 0; n < eigen_count(layers); n++)
      if (up_got[up_first + 1 + n] !== (tail_key ^ n)) begin
        fail($sformatf("tail eigenvector beat %0d of subband %0d", n, number % 18));
        break;
      end
    check_prec(prec_first, rows, layers, tail_key);
    $display("  subband %0d served from row set %0d at cycle %0d, ABORTS %0d", number % 18, rows, cycle,
             dut.abort_count);
  endtask

  // Check the head's Gram message at a message position of dn_tx, formed
  // from the rows of one row set
  task automatic head_gram(input int position, input int number, input int rows, input int layers);
    int first;
    first = position * (1 + gram_count(layers));
    `WAIT_FOR(dn_got_count >= first + 1 + gram_count(layers))
    if (dn_got_count < first + 1 + gram_count(layers)) begin
      fail($sformatf("no Gram message of subband %0d sent downstream as message %0d", number % 18, position));
      return;
    end
    if (dn_got[first] !== header(1, number % 18, layers, 0)) begin
      fail($sformatf("message %0d sent downstream has kind %0d and subband %0d, expected the Gram message of %0d",
                     position, dn_got[first][3:0], dn_got[first][8:4], number % 18));
      return;
    end
    for (int n = 0; n < gram_count(layers); n++)
      if (dn_got[first + 1 + n] !== row_sum(rows, layers) + n) begin
        fail($sformatf("Gram beat %0d of subband %0d", n, number % 18));
        break;
      end
    $display("  Gram message of subband %0d sent from row set %0d at cycle %0d", number % 18, rows, cycle);
  endtask

  // Return the eigenvectors of the head's subband at a message position
  // and check its precoder rows
  task automatic head_return(input int position, input int number, input int rows, input int layers,
                             input int shift);
    send_eigen(number, layers, shift);
    `WAIT_FOR(prec_count >= (position + 1) * 64)
    if (prec_count < (position + 1) * 64) begin
      fail($sformatf("no precoder rows of subband %0d", number % 18));
      return;
    end
    check_prec(position * 64, rows, layers, eigen_sum(number, layers));
    $display("  subband %0d served from row set %0d at cycle %0d", number % 18, rows, cycle);
  endtask

  // Name the row set whose rows a single node's precoder rows carry
  function automatic int single_rows(input int first, input int layers, input int sets);
    for (int rows = 0; rows < sets; rows++)
      if (prec_got[first] === (masked(row_beat(rows, 0), 0, layers) ^ row_sum(rows, layers)))
        return rows;
    return -1;
  endfunction

  // Give the next subband to start a number, as a NEXT_SUBBAND write does
  task automatic renumber(input int number);
    dut.u_registers.cfg_next_subband <= number[4:0];
    dut.u_registers.cfg_realign <= 1'b1;
    @(posedge clk);
    dut.u_registers.cfg_realign <= 1'b0;
    repeat (2)
      @(posedge clk);
    if (dut.next_start != number[4:0])
      fail($sformatf("next subband %0d after the write of %0d", dut.next_start, number));
    $display("  NEXT_SUBBAND written with %0d at cycle %0d, %0d slots held", number, cycle, dut.held_count);
  endtask

  // Count the abort messages of a subband (any with -1) in a sent stream
  function automatic int abort_headers(input bit downstream, input int subband);
    int position;
    int total;
    int count;
    logic [127:0] beat;
    position = 0;
    count = 0;
    total = downstream ? dn_got_count : up_got_count;
    while (position < total) begin
      beat = downstream ? dn_got[position] : up_got[position];
      case (beat[3:0])
        4'd1: position += 1 + gram_count(beat[13:9]);
        4'd2: position += 1 + eigen_count(beat[13:9]);
        4'd3: begin
          if (subband < 0 || beat[8:4] == subband)
            count++;
          position++;
        end
        default: position++;
      endcase
    end
    return count;
  endfunction

  task automatic check_outcome(input int done, input int aborts, input logic [3:0] error_bits, input int down_aborts);
    $display("  DONE %0d, ABORTS %0d, ERROR 0x%01h, %0d held, abort messages sent %0d down and %0d up",
             dut.done_count, dut.abort_count, dut.u_registers.errors, dut.held_count, abort_headers(1'b1, -1),
             abort_headers(1'b0, -1));
    if (dut.done_count != done)
      fail($sformatf("DONE %0d, expected %0d", dut.done_count, done));
    if (dut.abort_count != aborts)
      fail($sformatf("ABORTS %0d, expected %0d", dut.abort_count, aborts));
    if (dut.u_registers.errors !== error_bits)
      fail($sformatf("ERROR 0x%01h, expected 0x%01h", dut.u_registers.errors, error_bits));
    if (dut.held_count != 0)
      fail($sformatf("%0d slots still held", dut.held_count));
    if (abort_headers(1'b1, -1) != down_aborts)
      fail($sformatf("%0d abort messages sent downstream, expected %0d", abort_headers(1'b1, -1), down_aborts));
    if (abort_headers(1'b0, -1) != 0)
      fail($sformatf("%0d abort messages sent upstream", abort_headers(1'b0, -1)));
  endtask

  //--------------------------------------------------------------------------
  // Scenario control

  task automatic begin_scenario(input string name, input int role, input int layers);
    scenario_failures = 0;
    $display("scenario: %s", name);
    rst_n <= 1'b0;
    rows_on = 1'b0;
    dn_peer_ready = 1'b0;
    up_peer_ready = 1'b0;
    repeat (8)
      @(posedge clk);
    rows_sent = 0;
    row_index = 0;
    row_limit = 0;
    dn_got_count = 0;
    up_got_count = 0;
    prec_count = 0;
    prec_stalls = 1'b0;
    wait_limit = 200000;
    rst_n <= 1'b1;
    repeat (20)
      @(posedge clk);
    dut.u_registers.cfg_role = role;
    dut.u_registers.cfg_layers = layers;
    dut.u_registers.cfg_enable = 1'b1;
  endtask

  task automatic end_scenario();
    if (scenario_failures == 0)
      passed++;
    else
      failed++;
    $display("  %s", scenario_failures == 0 ? "pass" : "fail");
  endtask

  // Stop a run that hangs
  initial begin
    #500000;
    $display("  FAIL: the run did not end within 500,000 cycles");
    $display("0 passed, 1 failed");
    $finish;
  end

  //--------------------------------------------------------------------------
  // Scenarios

  initial begin : main

    // head, L = 16: two subbands go out, the third waits for eigenvectors
    begin_scenario("head, four subbands at L = 16", 1, 16);
    dn_peer_ready = 1'b1;
    row_limit = 4;
    rows_on = 1'b1;
    `WAIT_FOR(dn_got_count >= 2 * 129)
    repeat (300)
      @(posedge clk);
    if (dn_got_count != 2 * 129)
      fail("the head started a third subband with two waiting for eigenvectors");
    for (int s = 0; s < 4; s++) begin
      `WAIT_FOR(dn_got_count >= (s + 1) * 129)
      check_gram_out(s * 129, s, 16, row_sum(s, 16));
      send_eigen(s, 16, 5 + s);
      `WAIT_FOR(prec_count >= (s + 1) * 64)
      check_prec(s * 64, s, 16, eigen_sum(s, 16));
    end
    repeat (50)
      @(posedge clk);
    if (dut.done_count != 4)
      fail("DONE");
    if (dut.last_shift != 8)
      fail("SHIFT");
    if (dut.held_count != 0)
      fail("slots still held");
    end_scenario();

    // middle, L = 5, messages back to back so that both stagings are used
    begin_scenario("middle, three subbands at L = 5 through staging", 0, 5);
    dn_peer_ready = 1'b1;
    up_peer_ready = 1'b1;
    prec_stalls = 1'b1;
    row_limit = 3;
    rows_on = 1'b1;
    `WAIT_FOR(rows_sent >= 3)
    repeat (100)
      @(posedge clk);
    fork
      for (int s = 0; s < 3; s++)
        send_gram(s, 5);
      for (int s = 0; s < 3; s++) begin
        `WAIT_FOR(dn_got_count >= (s + 1) * 19)
        send_eigen(s, 5, 2 + s);
      end
    join
    `WAIT_FOR(prec_count >= 3 * 64)
    repeat (100)
      @(posedge clk);
    for (int s = 0; s < 3; s++) begin
      check_gram_out(s * 19, s, 5, row_sum(s, 5) + gram_sum(s, 5));
      if (up_got[s * 15] !== header(2, s, 5, 2 + s))
        fail("forwarded eigenvector header");
      for (int n = 0; n < 14; n++)
        if (up_got[s * 15 + 1 + n] !== link_beat(s + 1000, n)) begin
          fail("forwarded eigenvector beat");
          break;
        end
      check_prec(s * 64, s, 5, eigen_sum(s, 5));
    end
    if (up_got_count != 45)
      fail("up_tx beat count");
    if (dut.done_count != 3)
      fail("DONE");
    end_scenario();

    // tail, L = 16: two Gram messages are staged behind the first job
    begin_scenario("tail, three subbands at L = 16", 2, 16);
    up_peer_ready = 1'b1;
    row_limit = 3;
    rows_on = 1'b1;
    for (int s = 0; s < 3; s++)
      send_gram(s, 16);
    `WAIT_FOR(prec_count >= 3 * 64)
    repeat (100)
      @(posedge clk);
    for (int s = 0; s < 3; s++) begin
      tail_key = row_sum(s, 16) ^ gram_sum(s, 16);
      if (up_got[s * 69] !== header(2, s, 16, s + 1))
        fail("tail eigenvector header");
      for (int n = 0; n < 68; n++)
        if (up_got[s * 69 + 1 + n] !== (tail_key ^ n)) begin
          fail("tail eigenvector beat");
          break;
        end
      check_prec(s * 64, s, 16, tail_key);
    end
    if (dut.done_count != 3)
      fail("DONE");
    end_scenario();

    // single, L = 3, through the wrap of the 18 slots
    begin_scenario("single, forty subbands at L = 3 with output stalls", 3, 3);
    prec_stalls = 1'b1;
    row_limit = 40;
    rows_on = 1'b1;
    `WAIT_FOR(prec_count >= 40 * 64)
    repeat (20)
      @(posedge clk);
    for (int s = 0; s < 40; s++)
      check_prec(s * 64, s, 3, row_sum(s, 3));
    if (dut.done_count != 40)
      fail("DONE");
    if (up_got_count != 0 || dn_got_count != 0)
      fail("a single node sent on a link");
    end_scenario();

    // middle, a Gram message with another L
    begin_scenario("middle, layer mismatch", 0, 8);
    dn_peer_ready = 1'b1;
    up_peer_ready = 1'b1;
    row_limit = 2;
    rows_on = 1'b1;
    `WAIT_FOR(rows_sent >= 2)
    repeat (100)
      @(posedge clk);
    send_gram(0, 16);
    repeat (200)
      @(posedge clk);
    if (dn_got_count != 1 || dn_got[0] !== header(3, 0, 8, 0))
      fail("abort message downstream");
    if (up_got_count != 1 || up_got[0] !== header(3, 0, 8, 0))
      fail("abort message upstream");
    if (!dut.u_registers.errors[0])
      fail("ERROR bit 0");
    if (dut.abort_count != 1)
      fail("ABORTS");
    if (dut.held_count != 1)
      fail("slot not freed");
    send_gram(1, 8);
    `WAIT_FOR(dn_got_count >= 1 + 33)
    check_gram_out(1, 1, 8, row_sum(1, 8) + gram_sum(1, 8));
    end_scenario();

    // middle, a Gram message for a subband that the node neither holds nor
    // receives next, then a NEXT_SUBBAND write that renumbers the next
    // subband to start
    begin_scenario("middle, subband mismatch and renumbering", 0, 8);
    dn_peer_ready = 1'b1;
    up_peer_ready = 1'b1;
    row_limit = 2;
    rows_on = 1'b1;
    `WAIT_FOR(rows_sent >= 2)
    repeat (100)
      @(posedge clk);
    if (dut.next_start != 5'd2)
      fail("next subband before the mismatch");
    send_gram(5, 8);
    repeat (200)
      @(posedge clk);
    if (dn_got_count != 1 || dn_got[0] !== header(3, 5, 8, 0))
      fail("abort message downstream");
    if (up_got_count != 1 || up_got[0] !== header(3, 5, 8, 0))
      fail("abort message upstream");
    if (!dut.u_registers.errors[0])
      fail("ERROR bit 0");
    if (dut.abort_count != 0)
      fail("ABORTS");
    if (dut.held_count != 2)
      fail("held slots changed");
    dut.u_registers.cfg_next_subband <= 5'd7;
    dut.u_registers.cfg_realign <= 1'b1;
    @(posedge clk);
    dut.u_registers.cfg_realign <= 1'b0;
    repeat (2)
      @(posedge clk);
    if (dut.next_start != 5'd7)
      fail("next subband after the renumbering");
    row_limit = 3;
    `WAIT_FOR(rows_sent >= 3)
    repeat (100)
      @(posedge clk);
    if (dut.next_start != 5'd8)
      fail("next subband after the renumbered one");
    send_gram(7, 8);
    `WAIT_FOR(dn_got_count >= 1 + 33)
    if (dn_got[1] !== header(1, 7, 8, 0))
      fail("Gram header of the renumbered subband");
    for (int n = 0; n < gram_count(8); n++)
      if (dn_got[2 + n] !== row_sum(2, 8) + gram_sum(7, 8) + n) begin
        fail($sformatf("Gram beat %0d of the renumbered subband", n));
        break;
      end
    end_scenario();

    // head, the downstream peer falls with three subbands held
    begin_scenario("head, downstream peer falls", 1, 16);
    dn_peer_ready = 1'b1;
    row_limit = 3;
    rows_on = 1'b1;
    `WAIT_FOR(dn_got_count >= 2 * 129)
    `WAIT_FOR(rows_sent >= 3)
    repeat (200)
      @(posedge clk);
    dn_peer_ready = 1'b0;
    repeat (8)
      @(posedge clk);
    if (up_node_ready)
      fail("opposite ready not dropped");
    repeat (40)
      @(posedge clk);
    if (!up_node_ready)
      fail("opposite ready not back");
    if (dut.abort_count != 3)
      fail("ABORTS");
    if (dut.held_count != 0)
      fail("slots still held");
    if (!dut.u_registers.errors[1])
      fail("ERROR bit 1");
    dn_got_count = 0;
    dn_peer_ready = 1'b1;
    row_limit = 4;
    `WAIT_FOR(dn_got_count >= 129)
    check_gram_out(0, 3, 16, row_sum(3, 16));
    send_eigen(3, 16, 1);
    `WAIT_FOR(prec_count >= 64)
    check_prec(0, 3, 16, eigen_sum(3, 16));
    end_scenario();

    // middle, an unknown kind and abort messages both ways
    begin_scenario("middle, abort messages", 0, 16);
    dn_peer_ready = 1'b1;
    up_peer_ready = 1'b1;
    row_limit = 3;
    rows_on = 1'b1;
    `WAIT_FOR(rows_sent >= 3)
    repeat (50)
      @(posedge clk);
    send_up(header(7, 0, 16, 0));
    repeat (20)
      @(posedge clk);
    if (!dut.u_registers.errors[3])
      fail("ERROR bit 3");

    // an abort from downstream stops the forward job, whose message is filled
    send_gram(0, 16);
    `WAIT_FOR(dn_got_count >= 1)
    repeat (20)
      @(posedge clk);
    send_dn(header(3, 0, 16, 0));
    `WAIT_FOR(dn_got_count >= 129)
    repeat (100)
      @(posedge clk);
    if (dn_got_count != 129 || dn_got[128] !== '0)
      fail("aborted Gram message not filled to its length");
    if (up_got_count != 1 || up_got[0] !== header(3, 0, 16, 0))
      fail("abort not passed upstream");
    if (!dut.u_registers.errors[2])
      fail("ERROR bit 2");
    if (dut.abort_count != 1 || dut.held_count != 2)
      fail("ABORTS or slots after the abort from downstream");

    // an abort from upstream frees a complete slot and goes on downstream
    send_up(header(3, 1, 16, 0));
    `WAIT_FOR(dn_got_count >= 130)
    if (dn_got[129] !== header(3, 1, 16, 0))
      fail("abort not passed downstream");
    if (dut.held_count != 1)
      fail("slot after the abort from upstream");

    // a return job stopped with two precoder beats out is filled to 64
    send_gram(2, 16);
    `WAIT_FOR(dn_got_count >= 130 + 129)
    prec_hold = 1'b1;
    send_eigen(2, 16, 0);
    `WAIT_FOR(dut.u_prec_port.count_q >= 2)
    send_dn(header(3, 2, 16, 0));
    `WAIT_FOR(up_got_count >= 1 + 69 + 1)
    repeat (300)
      @(posedge clk);
    prec_hold = 1'b0;
    repeat (300)
      @(posedge clk);
    if (prec_count != 64)
      fail("aborted precoder rows not filled to 64 beats");
    if (up_got[70] !== header(3, 2, 16, 0))
      fail("abort after the forwarded message");
    if (dut.held_count != 0 || dut.done_count != 0)
      fail("slots or DONE after the aborts");
    end_scenario();

    // tail, the upstream peer falls while the rows of subband 1 arrive, and
    // the upstream node goes on with subband 2, so slot 1 is passed by
    begin_scenario("tail, a subband passed by after an upstream fall", 2, 4);
    up_peer_ready = 1'b1;
    row_limit = 1;
    rows_on = 1'b1;
    send_gram(0, 4);
    `WAIT_FOR(prec_count >= 64)
    row_limit = 2;
    `WAIT_FOR(rows_sent == 1 && row_index >= 10)
    rows_on = 1'b0;
    repeat (12)
      @(posedge clk);
    up_peer_ready = 1'b0;
    repeat (40)
      @(posedge clk);
    rows_on = 1'b1;
    repeat (30)
      @(posedge clk);
    up_peer_ready = 1'b1;
    `WAIT_FOR(rows_sent >= 2)
    repeat (50)
      @(posedge clk);
    if (dut.held_count != 1)
      fail("slot 1 not held before the next Gram message");
    row_limit = 3;
    send_gram(2, 4);
    `WAIT_FOR(up_got_count >= 12)
    repeat (100)
      @(posedge clk);
    tail_key = row_sum(2, 4) ^ gram_sum(2, 4);
    if (up_got[6] !== header(2, 2, 4, 3))
      fail("tail eigenvector header of subband 2");
    check_prec(64, 2, 4, tail_key);
    if (dut.abort_count != 1)
      fail($sformatf("ABORTS %0d, the passed-by slot counted once", dut.abort_count));
    if (dut.held_count != 0)
      fail("slot 1 still held after subband 2");
    if (dut.done_count != 2)
      fail("DONE");
    end_scenario();

    // middle, an abort message for subband 1 before any of its rows
    begin_scenario("middle, a subband aborted before its rows", 0, 4);
    dn_peer_ready = 1'b1;
    up_peer_ready = 1'b1;
    row_limit = 1;
    rows_on = 1'b1;
    send_gram(0, 4);
    `WAIT_FOR(dn_got_count >= 9)
    send_eigen(0, 4, 1);
    `WAIT_FOR(prec_count >= 64)
    send_up(header(3, 1, 4, 0));
    `WAIT_FOR(dn_got_count >= 10)
    if (dn_got[9] !== header(3, 1, 4, 0))
      fail("abort not passed downstream");
    if (!dut.u_registers.errors[2])
      fail("ERROR bit 2");
    repeat (300)
      @(posedge clk);
    row_limit = 3;
    `WAIT_FOR(rows_sent >= 2)
    send_gram(2, 4);
    `WAIT_FOR(dn_got_count >= 19)
    check_gram_out(10, 2, 4, row_sum(2, 4) + gram_sum(2, 4));
    send_eigen(2, 4, 2);
    `WAIT_FOR(prec_count >= 128)
    repeat (50)
      @(posedge clk);
    check_prec(64, 2, 4, eigen_sum(2, 4));
    if (dut.abort_count != 1)
      fail($sformatf("ABORTS %0d, the passed-by slot counted once", dut.abort_count));
    if (dut.held_count != 0)
      fail("slot 1 still held after subband 2");
    end_scenario();

    // head with both links up, whose role falls to middle (as after an
    // hresetn) in the middle of an eigenvector message
    begin_scenario("head, role reset to middle during a return", 1, 5);
    dn_peer_ready = 1'b1;
    up_peer_ready = 1'b1;
    row_limit = 2;
    rows_on = 1'b1;
    `WAIT_FOR(dn_got_count >= 19)
    send_dn(header(2, 0, 5, 2));
    for (int n = 0; n < eigen_count(5); n++) begin
      if (n == 3)
        dut.u_registers.cfg_role = 2'd0;
      send_dn(link_beat(1000, n));
    end
    `WAIT_FOR(prec_count >= 64)
    check_prec(0, 0, 5, eigen_sum(0, 5));

    // the next subband starts as a middle's and waits for a Gram message,
    // and the head's role back brings its own forward job
    repeat (100)
      @(posedge clk);
    if (dn_got_count != 19)
      fail("subband 1 started while the role was middle");
    dut.u_registers.cfg_role = 2'd1;
    `WAIT_FOR(dn_got_count >= 38)
    check_gram_out(19, 1, 5, row_sum(1, 5));
    dut.u_registers.cfg_role = 2'd0;
    send_eigen(1, 5, 3);
    `WAIT_FOR(prec_count >= 128)
    check_prec(64, 1, 5, eigen_sum(1, 5));
    repeat (50)
      @(posedge clk);
    if (up_got_count != 0)
      fail($sformatf("%0d beats sent upstream by a head", up_got_count));
    if (dut.done_count != 2 || dut.held_count != 0)
      fail("DONE or slots");
    end_scenario();

    // middle whose role turns to head while a Gram message waits for its
    // rows; a renumbering then makes it a mismatch, whose abort may go
    // downstream only, since the subband never started there
    begin_scenario("middle turned head, then a waiting Gram message mismatches", 0, 4);
    dn_peer_ready = 1'b1;
    up_peer_ready = 1'b1;
    row_limit = 2;
    rows_on = 1'b1;
    `WAIT_FOR(rows_sent >= 2)
    send_gram(2, 4);
    repeat (50)
      @(posedge clk);
    if (dn_got_count != 0 || up_got_count != 0)
      fail("the waiting Gram message was judged before its rows");
    dut.u_registers.cfg_role = 2'd1;
    dut.u_registers.cfg_next_subband <= 5'd7;
    dut.u_registers.cfg_realign <= 1'b1;
    @(posedge clk);
    dut.u_registers.cfg_realign <= 1'b0;
    repeat (300)
      @(posedge clk);
    if (!dut.u_registers.errors[0])
      fail("ERROR bit 0");
    tail_key = '0;
    for (int n = 0; n < dn_got_count; n++)
      if (dn_got[n] === header(3, 2, 4, 0))
        tail_key = 128'd1;
    if (tail_key != 128'd1)
      fail("abort of subband 2 not sent downstream");
    if (up_got_count != 0)
      fail($sformatf("%0d beats sent upstream by a head", up_got_count));
    end_scenario();

    // tail whose hresetn falls during the tail job of subband 0, with the
    // rows of 1 in. The Gram message of 1 arrives 90 cycles after the fall,
    // while CTRL reads 0, and LAYERS, SIGMA2 and CTRL are written back 180
    // cycles after it, before the job ends. L and SIGMA2 are the reset
    // values, so only CTRL differs.
    begin_scenario("tail, hresetn during a tail job before the next Gram message", 2, 16);
    up_peer_ready = 1'b1;
    row_limit = 2;
    rows_on = 1'b1;
    `WAIT_FOR(rows_sent >= 2)
    send_gram(0, 16);
    @(posedge hclk);
    hresetn <= 1'b0;
    fabric_fall = cycle;
    repeat (3)
      @(posedge hclk);
    hresetn <= 1'b1;
    $display("  hresetn low for 3 hclk cycles from cycle %0d", fabric_fall);
    fork
      begin
        while (cycle < fabric_fall + 90)
          @(posedge clk);
        send_gram(1, 16);
      end
    join_none
    while (cycle < fabric_fall + 180)
      @(posedge clk);
    if (!dut.u_sequencer.busy)
      fail("the tail job of subband 0 ended before CTRL was written back");
    dut.u_registers.cfg_layers = 16;
    dut.u_registers.cfg_sigma2 = 32'h100;
    dut.u_registers.cfg_role = 2'd2;
    dut.u_registers.cfg_enable = 1'b1;
    written_back = cycle;
    $display("  LAYERS, SIGMA2 and CTRL written back at cycle %0d", written_back);

    // wait for subband 1, then stop the Gram sender if it still waits
    guard = 0;
    while ((up_got_count < 2 * 69 || prec_count < 2 * 64) && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    disable fork;
    served = up_got_count >= 2 * 69 && prec_count >= 2 * 64;
    if (!served)
      fail($sformatf("subband 1 not served within 5000 cycles of CTRL written back: %0d %s, busy %0d, %0d held",
                     up_got_count, $sformatf("up_tx beats of 138, %0d precoder beats of 128", prec_count),
                     dut.u_sequencer.busy, dut.held_count));
    else
      $display("  subband 1 served as a tail's, last precoder beat %0d cycles after CTRL was written back",
               cycle - written_back);
    repeat (100)
      @(posedge clk);
    for (int s = 0; s < (served ? 2 : 1); s++) begin
      tail_key = row_sum(s, 16) ^ gram_sum(s, 16);
      if (up_got[s * 69] !== header(2, s, 16, s + 1))
        fail($sformatf("tail eigenvector header of subband %0d", s));
      for (int n = 0; n < 68; n++)
        if (up_got[s * 69 + 1 + n] !== (tail_key ^ n)) begin
          fail($sformatf("tail eigenvector beat %0d of subband %0d", n, s));
          break;
        end
      check_prec(s * 64, s, 16, tail_key);
    end
    if (dn_got_count != 0)
      fail($sformatf("%0d beats sent downstream by a tail", dn_got_count));
    if (dut.u_registers.errors != 4'd0)
      fail($sformatf("ERROR 0x%01h", dut.u_registers.errors));
    if (dut.done_count != 2 || dut.abort_count != 0 || dut.held_count != 0)
      fail($sformatf("DONE %0d, ABORTS %0d, %0d held, expected 2, 0 and 0", dut.done_count, dut.abort_count,
                     dut.held_count));
    end_scenario();

    // middle, L = 2: upstream aborts 4 while the rows of 3 to 5 wait, and
    // the next subband is numbered 4 again and takes the freed slot. Slot 4
    // then holds row set 6, whose rows came in after those of 5, so the
    // Gram message of 5 must not pass it by.
    begin_scenario("middle, abort of 4 ahead of the Gram message of 3, then a new 4 in its slot", 0, 2);
    wait_limit = 5000;
    dn_peer_ready = 1'b1;
    up_peer_ready = 1'b1;
    row_limit = 6;
    rows_on = 1'b1;
    for (int s = 0; s < 3; s++)
      serve_middle(s, s, 2, 1);
    `WAIT_FOR(rows_sent >= 6)
    repeat (100)
      @(posedge clk);
    send_up(header(3, 4, 2, 0));
    `WAIT_FOR(dn_got_count >= 3 * 3 + 1)
    repeat (50)
      @(posedge clk);
    $display("  abort message of subband 4 taken at cycle %0d: ABORTS %0d, ERROR 0x%01h, %0d held", cycle,
             dut.abort_count, dut.u_registers.errors, dut.held_count);
    if (dn_got[3 * 3] !== header(3, 4, 2, 0))
      fail("abort of subband 4 not passed downstream");
    if (dut.abort_count != 1 || dut.u_registers.errors != 4'b0100 || dut.held_count != 2)
      fail("ABORTS, ERROR or held slots after the abort of subband 4");
    renumber(4);
    row_limit = 7;
    `WAIT_FOR(rows_sent >= 7)
    repeat (100)
      @(posedge clk);
    if (dut.held_count != 3)
      fail($sformatf("%0d slots held with the rows of 3, 5 and the new 4 in", dut.held_count));
    serve_middle(3, 3, 2, 2);
    serve_middle(5, 5, 2, 3);
    if (dut.abort_count != 1)
      fail($sformatf("ABORTS %0d after the Gram message of 5, the new 4 passed by", dut.abort_count));
    serve_middle(22, 6, 2, 4);
    repeat (100)
      @(posedge clk);
    check_outcome(6, 1, 4'b0100, 1);
    end_scenario();

    // tail, L = 2: the same abort and renumbering
    begin_scenario("tail, abort of 4 ahead of the Gram message of 3, then a new 4 in its slot", 2, 2);
    wait_limit = 5000;
    up_peer_ready = 1'b1;
    row_limit = 6;
    rows_on = 1'b1;
    for (int s = 0; s < 3; s++)
      serve_tail(s, s, 2);
    `WAIT_FOR(rows_sent >= 6)
    repeat (100)
      @(posedge clk);
    send_up(header(3, 4, 2, 0));
    repeat (100)
      @(posedge clk);
    $display("  abort message of subband 4 taken at cycle %0d: ABORTS %0d, ERROR 0x%01h, %0d held", cycle,
             dut.abort_count, dut.u_registers.errors, dut.held_count);
    if (dut.abort_count != 1 || dut.u_registers.errors != 4'b0100 || dut.held_count != 2)
      fail("ABORTS, ERROR or held slots after the abort of subband 4");
    renumber(4);
    row_limit = 7;
    `WAIT_FOR(rows_sent >= 7)
    repeat (100)
      @(posedge clk);
    if (dut.held_count != 3)
      fail($sformatf("%0d slots held with the rows of 3, 5 and the new 4 in", dut.held_count));
    serve_tail(3, 3, 2);
    serve_tail(5, 5, 2);
    if (dut.abort_count != 1)
      fail($sformatf("ABORTS %0d after the Gram message of 5, the new 4 passed by", dut.abort_count));
    serve_tail(22, 6, 2);
    repeat (100)
      @(posedge clk);
    check_outcome(6, 1, 4'b0100, 0);
    end_scenario();

    // middle, L = 3: with 3 to 5 waiting the next subbands are numbered 10
    // and 11, then 7 and 8, whose slots lie between waiting ones. The Gram
    // messages come in the order in which the rows came in.
    begin_scenario("middle, renumbered to 10 and then to 7 while subbands wait", 0, 3);
    wait_limit = 5000;
    dn_peer_ready = 1'b1;
    up_peer_ready = 1'b1;
    row_limit = 6;
    rows_on = 1'b1;
    for (int s = 0; s < 3; s++)
      serve_middle(s, s, 3, 1);
    `WAIT_FOR(rows_sent >= 6)
    renumber(10);
    row_limit = 8;
    `WAIT_FOR(rows_sent >= 8)
    renumber(7);
    row_limit = 10;
    `WAIT_FOR(rows_sent >= 10)
    repeat (100)
      @(posedge clk);
    if (dut.held_count != 7)
      fail($sformatf("%0d slots held with the rows of 3 to 5, 10, 11, 7 and 8 in", dut.held_count));
    serve_middle(3, 3, 3, 2);
    serve_middle(4, 4, 3, 2);
    serve_middle(5, 5, 3, 2);
    serve_middle(10, 6, 3, 3);
    if (dut.abort_count != 0)
      fail($sformatf("ABORTS %0d after the Gram message of 10, 7 and 8 passed by", dut.abort_count));
    serve_middle(11, 7, 3, 3);
    serve_middle(25, 8, 3, 4);
    serve_middle(26, 9, 3, 4);
    repeat (100)
      @(posedge clk);
    check_outcome(10, 0, 4'b0000, 0);
    end_scenario();

    // tail, L = 3: the same two renumberings
    begin_scenario("tail, renumbered to 10 and then to 7 while subbands wait", 2, 3);
    wait_limit = 5000;
    up_peer_ready = 1'b1;
    row_limit = 6;
    rows_on = 1'b1;
    for (int s = 0; s < 3; s++)
      serve_tail(s, s, 3);
    `WAIT_FOR(rows_sent >= 6)
    renumber(10);
    row_limit = 8;
    `WAIT_FOR(rows_sent >= 8)
    renumber(7);
    row_limit = 10;
    `WAIT_FOR(rows_sent >= 10)
    repeat (100)
      @(posedge clk);
    if (dut.held_count != 7)
      fail($sformatf("%0d slots held with the rows of 3 to 5, 10, 11, 7 and 8 in", dut.held_count));
    serve_tail(3, 3, 3);
    serve_tail(4, 4, 3);
    serve_tail(5, 5, 3);
    serve_tail(10, 6, 3);
    if (dut.abort_count != 0)
      fail($sformatf("ABORTS %0d after the Gram message of 10, 7 and 8 passed by", dut.abort_count));
    serve_tail(11, 7, 3);
    serve_tail(25, 8, 3);
    serve_tail(26, 9, 3);
    repeat (100)
      @(posedge clk);
    check_outcome(10, 0, 4'b0000, 0);
    end_scenario();

    // head, L = 3: with 1 and 2 waiting for eigenvectors the head starts
    // no subband, and its rows of 3 to 5, 10, 11, 7 and 8 come in,
    // renumbered twice. It must start them in that order, not by number.
    begin_scenario("head, renumbered to 10 and then to 7 while its subbands wait", 1, 3);
    wait_limit = 5000;
    dn_peer_ready = 1'b1;
    row_limit = 3;
    rows_on = 1'b1;
    head_gram(0, 0, 0, 3);
    head_gram(1, 1, 1, 3);
    head_return(0, 0, 0, 3, 1);
    head_gram(2, 2, 2, 3);
    row_limit = 6;
    `WAIT_FOR(rows_sent >= 6)
    renumber(10);
    row_limit = 8;
    `WAIT_FOR(rows_sent >= 8)
    renumber(7);
    row_limit = 10;
    `WAIT_FOR(rows_sent >= 10)
    repeat (100)
      @(posedge clk);
    if (dn_got_count != 3 * 9)
      fail($sformatf("%0d beats sent downstream with 1 and 2 waiting for eigenvectors, expected 27", dn_got_count));
    if (dut.held_count != 9)
      fail($sformatf("%0d slots held with 1, 2 and the rows of 3 to 5, 10, 11, 7 and 8 in", dut.held_count));
    for (int k = 1; k < 10 && scenario_failures == 0; k++) begin
      head_return(k, renumbered[k], k, 3, 2);
      if (k + 2 < 10)
        head_gram(k + 2, renumbered[k + 2], k + 2, 3);
    end
    repeat (100)
      @(posedge clk);
    check_outcome(10, 0, 4'b0000, 0);
    if (up_got_count != 0)
      fail($sformatf("%0d beats sent upstream by a head", up_got_count));
    end_scenario();

    // single, L = 3: the precoder output is held during subband 1 while the
    // rows of 2 to 5, 10, 11, 7 and 8 come in. Its precoder rows must leave
    // in that order.
    begin_scenario("single, renumbered to 10 and then to 7 while its subbands wait", 3, 3);
    wait_limit = 5000;
    row_limit = 1;
    rows_on = 1'b1;
    `WAIT_FOR(prec_count >= 64)
    prec_hold = 1'b1;
    row_limit = 6;
    `WAIT_FOR(rows_sent >= 6)
    renumber(10);
    row_limit = 8;
    `WAIT_FOR(rows_sent >= 8)
    renumber(7);
    row_limit = 10;
    `WAIT_FOR(rows_sent >= 10)
    repeat (100)
      @(posedge clk);
    if (prec_count != 64)
      fail($sformatf("%0d precoder beats taken with the output held, expected 64", prec_count));
    if (dut.held_count != 9)
      fail($sformatf("%0d slots held with 1 running and the rows of 2 to 5, 10, 11, 7 and 8 in", dut.held_count));
    prec_hold = 1'b0;
    `WAIT_FOR(prec_count >= 10 * 64)
    for (int k = 0; k < 10 && 64 * k < prec_count; k++) begin
      if (single_rows(64 * k, 3, 10) != k) begin
        fail($sformatf("precoder rows %0d carry row set %0d, expected %0d (subband %0d)", k,
                       single_rows(64 * k, 3, 10), k, renumbered[k] % 18));
        break;
      end
      check_prec(64 * k, k, 3, row_sum(k, 3));
      $display("  subband %0d left from row set %0d", renumbered[k] % 18, k);
    end
    repeat (100)
      @(posedge clk);
    check_outcome(10, 0, 4'b0000, 0);
    if (up_got_count != 0 || dn_got_count != 0)
      fail("a single node sent on a link");
    end_scenario();

    if (dut.u_sequencer.latency_errors != 0) begin
      $display("  FAIL: %0d rows missed the four-cycle latency", dut.u_sequencer.latency_errors);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
