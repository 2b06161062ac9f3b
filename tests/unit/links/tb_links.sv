// Chain link bench

module tb_links;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  // Sending node A and receiving node B
  logic         rst_n_a;
  logic         rst_n_b;
  logic         core_ready_a;
  logic         core_ready_b;
  logic         drop_a;
  logic         drop_b;
  logic         node_ready_a;
  logic         node_ready_b;
  logic         link_up_a;
  logic         link_up_b;
  logic         peer_down_a;
  logic         peer_down_b;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_ready;
  logic         tx_valid;
  logic [127:0] tx_data;
  logic         credit;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_pop;
  logic         flush;

  // Port registers at both ends of the wires
  logic         tx_valid_pin;
  logic [127:0] tx_data_pin;
  logic         rx_valid_q;
  logic [127:0] rx_data_q;
  logic         credit_pin;
  logic         credit_in_q;
  logic         ready_a_pin;
  logic         ready_b_pin;
  logic         peer_ready_a_q;
  logic         peer_ready_b_q;

  always @(posedge clk) begin
    tx_valid_pin <= rst_n_a & tx_valid;
    tx_data_pin <= tx_data;
    rx_valid_q <= rst_n_b & tx_valid_pin;
    rx_data_q <= tx_data_pin;
    credit_pin <= rst_n_b & credit;
    credit_in_q <= rst_n_a & credit_pin;
    ready_a_pin <= rst_n_a & node_ready_a;
    ready_b_pin <= rst_n_b & node_ready_b;
    peer_ready_b_q <= rst_n_b & ready_a_pin;
    peer_ready_a_q <= rst_n_a & ready_b_pin;
  end

  epc_link_ready u_ready_a (
    .clk          (clk),
    .rst_n        (rst_n_a),
    .core_ready   (core_ready_a),
    .drop_request (drop_a),
    .peer_ready   (peer_ready_a_q),
    .node_ready   (node_ready_a),
    .link_up      (link_up_a),
    .peer_down    (peer_down_a)
  );

  epc_link_ready u_ready_b (
    .clk          (clk),
    .rst_n        (rst_n_b),
    .core_ready   (core_ready_b),
    .drop_request (drop_b),
    .peer_ready   (peer_ready_b_q),
    .node_ready   (node_ready_b),
    .link_up      (link_up_b),
    .peer_down    (peer_down_b)
  );

  epc_link_tx u_tx (
    .clk       (clk),
    .rst_n     (rst_n_a),
    .link_up   (link_up_a),
    .credit_in (credit_in_q),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .tx_valid  (tx_valid),
    .tx_data   (tx_data)
  );

  epc_link_rx u_rx (
    .clk       (clk),
    .rst_n     (rst_n_b),
    .scan_en   (1'b0),
    .link_up   (link_up_b),
    .rx_valid  (rx_valid_q),
    .rx_data   (rx_data_q),
    .out_pop   (out_pop),
    .flush     (flush),
    .credit    (credit),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  int errors = 0;
  int sent = 0;
  int received = 0;
  int credit_pulses = 0;
  int peer_down_a_count = 0;
  int peer_down_b_count = 0;
  int last_sequence = -1;
  int sent_base;
  int received_base;
  bit pop_enable = 1'b0;
  bit send_enable = 1'b0;
  bit expect_contiguous = 1'b1;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  // Offer numbered beats whenever enabled
  always_comb begin
    in_valid = send_enable;
    in_data = {96'h0, 32'(sent)};
    out_pop = pop_enable & out_valid;
  end

  always @(posedge clk) begin
    if (tx_valid)
      sent <= sent + 1;
    if (credit)
      credit_pulses <= credit_pulses + 1;
    if (peer_down_a)
      peer_down_a_count <= peer_down_a_count + 1;
    if (peer_down_b)
      peer_down_b_count <= peer_down_b_count + 1;
    if (out_pop) begin
      received <= received + 1;
      if (expect_contiguous && int'(out_data[31:0]) != last_sequence + 1) begin
        errors++;
        $display("FAIL %0t beat %0d received after %0d", $time, out_data[31:0], last_sequence);
      end
      if (int'(out_data[31:0]) <= last_sequence) begin
        errors++;
        $display("FAIL %0t beat %0d out of order after %0d", $time, out_data[31:0], last_sequence);
      end
      last_sequence <= int'(out_data[31:0]);
    end
  end

  // Never more beats held than the FIFO has room for
  always @(posedge clk) begin
    if (rst_n_b && u_rx.u_fifo.full && rx_valid_q && link_up_b && !flush) begin
      errors++;
      $display("FAIL %0t beat arrives at a full FIFO", $time);
    end
    if (u_tx.credits > 8) begin
      errors++;
      $display("FAIL %0t sender holds %0d credits", $time, u_tx.credits);
    end
  end

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Credits held anywhere on the link, once it is quiet
  function automatic int credits_in_loop();
    return int'(u_tx.credits) + int'(u_rx.count) + int'(u_rx.owed) + int'(credit_pin) + int'(credit_in_q) + int'(tx_valid_pin) + int'(rx_valid_q);
  endfunction

  initial begin
    rst_n_a = 1'b0;
    rst_n_b = 1'b0;
    core_ready_a = 1'b0;
    core_ready_b = 1'b0;
    drop_a = 1'b0;
    drop_b = 1'b0;
    flush = 1'b0;
    settle(6);
    rst_n_a = 1'b1;
    rst_n_b = 1'b1;
    settle(3);

    $display("no control output unknown after reset");
    check(!$isunknown({credit, out_valid, in_ready, tx_valid}), "link data path control unknown after reset");
    check(!$isunknown({node_ready_a, node_ready_b, link_up_a, link_up_b, peer_down_a, peer_down_b}),
          "link readiness unknown after reset");

    $display("link up returns 8 credits as 8 pulses");
    check(credit_pulses == 0, "credit returned before the link is up");
    core_ready_a = 1'b1;
    core_ready_b = 1'b1;
    settle(20);
    check(link_up_a && link_up_b, "link not up");
    check(credit_pulses == 8, $sformatf("%0d credit pulses at link up", credit_pulses));
    check(u_tx.credits == 8, $sformatf("sender holds %0d credits", u_tx.credits));
    check(peer_down_a_count == 0 && peer_down_b_count == 0, "peer down at link up");

    $display("sustained beats at full rate");
    pop_enable = 1'b1;
    send_enable = 1'b1;
    settle(20);
    begin
      int start_sent;
      start_sent = sent;
      settle(100);
      check(sent - start_sent == 100, $sformatf("%0d beats in 100 cycles", sent - start_sent));
    end
    send_enable = 1'b0;
    settle(20);
    check(received == sent, $sformatf("%0d sent, %0d received", sent, received));
    check(u_tx.credits == 8, "credits not all back after traffic");

    $display("receiver stall holds the sender at 8 beats");
    pop_enable = 1'b0;
    send_enable = 1'b1;
    settle(30);
    check(u_rx.count == 8, $sformatf("FIFO holds %0d beats", u_rx.count));
    check(!in_ready, "sender ready without credit");
    pop_enable = 1'b1;
    settle(30);
    send_enable = 1'b0;
    settle(20);
    check(received == sent, "beats lost across a stall");
    check(u_tx.credits == 8, "credits not all back after a stall");

    $display("flush returns credits for the flushed beats");
    pop_enable = 1'b0;
    send_enable = 1'b1;
    settle(4);
    send_enable = 1'b0;
    settle(12);
    check(u_rx.count == 4, $sformatf("FIFO holds %0d beats before the flush", u_rx.count));
    begin
      int credits_before;
      credits_before = credit_pulses;
      flush = 1'b1;
      settle(1);
      flush = 1'b0;
      check(!out_valid, "FIFO not empty after a flush");
      settle(12);
      check(credit_pulses - credits_before == 4, $sformatf("%0d credits for 4 flushed beats", credit_pulses - credits_before));
    end
    check(u_tx.credits == 8, "credits not all back after a flush");
    expect_contiguous = 1'b0;
    pop_enable = 1'b1;

    $display("flush in mid-stream keeps the credit count");
    send_enable = 1'b1;
    pop_enable = 1'b0;
    settle(6);
    flush = 1'b1;
    settle(1);
    flush = 1'b0;
    settle(3);
    flush = 1'b1;
    settle(1);
    flush = 1'b0;
    pop_enable = 1'b1;
    settle(30);
    send_enable = 1'b0;
    settle(20);
    check(credits_in_loop() == 8, $sformatf("%0d credits in the loop after flushes", credits_in_loop()));
    check(u_tx.credits == 8, "credits not all back after flushes in mid-stream");

    $display("random stalls on both sides lose no beat");
    expect_contiguous = 1'b1;
    last_sequence = sent - 1;
    sent_base = sent;
    received_base = received;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      send_enable = ($urandom_range(0, 3) != 0);
      pop_enable = ($urandom_range(0, 2) != 0);
      settle(1);
    end
    send_enable = 1'b0;
    pop_enable = 1'b1;
    settle(20);
    check(received - received_base == sent - sent_base,
          $sformatf("%0d sent, %0d received with random stalls", sent - sent_base, received - received_base));
    check(u_tx.credits == 8, "credits not all back after random stalls");

    $display("random flushes keep the credit count");
    expect_contiguous = 1'b0;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      send_enable = ($urandom_range(0, 3) != 0);
      pop_enable = ($urandom_range(0, 2) != 0);
      flush = ($urandom_range(0, 40) == 0);
      settle(1);
    end
    flush = 1'b0;
    send_enable = 1'b0;
    pop_enable = 1'b1;
    settle(20);
    check(credits_in_loop() == 8, $sformatf("%0d credits in the loop after random flushes", credits_in_loop()));
    check(u_tx.credits == 8, "credits not all back after random flushes");

    $display("drop request holds node_ready low for 16 cycles");
    send_enable = 1'b1;
    settle(10);
    @(negedge clk);
    drop_a = 1'b1;
    @(negedge clk);
    drop_a = 1'b0;
    begin
      int low;
      low = 0;
      while (!node_ready_a) begin
        low++;
        @(negedge clk);
      end
      check(low == 16, $sformatf("node_ready low for %0d cycles", low));
    end
    settle(3);
    check(peer_down_b_count == 1, $sformatf("receiver saw %0d peer downs", peer_down_b_count));
    check(peer_down_a_count == 0, "sender reported its own drop as a peer down");
    settle(30);
    send_enable = 1'b0;
    settle(20);
    check(u_tx.credits == 8, "credits not all back after the sender's drop");

    $display("receiver drop stops the sender");
    send_enable = 1'b1;
    pop_enable = 1'b0;
    settle(5);
    drop_b = 1'b1;
    settle(1);
    drop_b = 1'b0;
    settle(5);
    check(!link_up_a && !link_up_b, "link still up during the receiver's drop");
    check(u_tx.credits == 0, "sender keeps credits while the link is down");
    check(!out_valid, "receiver holds beats while the link is down");
    check(peer_down_a_count == 1, "sender did not see the receiver's drop");
    check(peer_down_b_count == 1, "receiver reported its own drop as a peer down");
    pop_enable = 1'b1;
    settle(40);
    send_enable = 1'b0;
    settle(20);
    check(u_tx.credits == 8, "credits not all back after the receiver's drop");

    $display("receiver reset in mid-traffic");
    send_enable = 1'b1;
    pop_enable = 1'b0;
    settle(6);
    rst_n_b = 1'b0;
    core_ready_b = 1'b0;
    settle(4);
    check(credit == 1'b0 && !out_valid, "receiver active in reset");
    rst_n_b = 1'b1;
    settle(1);
    check(credit == 1'b0, "credit in the first cycle after reset");
    settle(5);
    core_ready_b = 1'b1;
    pop_enable = 1'b1;
    settle(40);
    send_enable = 1'b0;
    settle(20);
    check(peer_down_a_count == 2, "sender did not see the receiver's reset");
    check(u_tx.credits == 8, $sformatf("sender holds %0d credits after the receiver's reset", u_tx.credits));

    $display("sender reset in mid-traffic");
    send_enable = 1'b1;
    settle(6);
    rst_n_a = 1'b0;
    core_ready_a = 1'b0;
    settle(4);
    rst_n_a = 1'b1;
    settle(1);
    check(!tx_valid, "sender sends in the first cycle after reset");
    core_ready_a = 1'b1;
    settle(40);
    send_enable = 1'b0;
    settle(20);
    check(peer_down_b_count == 2, "receiver did not see the sender's reset");
    check(u_tx.credits == 8, $sformatf("sender holds %0d credits after its reset", u_tx.credits));
    check(received > 0 && last_sequence == sent - 1, "last beat not delivered");

    if (errors == 0)
      $display("PASS tb_links");
    else
      $error("tb_links: %0d errors", errors);
    $finish;
  end

endmodule
