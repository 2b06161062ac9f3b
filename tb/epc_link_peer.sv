// Chain link neighbour

`timescale 1ns/1ps

module epc_link_peer #(
  parameter string NAME = "up"
) (
  output logic [127:0] tx_data,
  output logic         tx_valid,
  input  logic         tx_credit,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  output logic         rx_credit,
  input  logic         node_ready,
  output logic         peer_ready
);

  localparam int FIFO_BEATS = 8;
  localparam int LINK_GRACE = 3;
  localparam int REPORT_LIMIT = 20;

  // settings from the test
  bit          ready_level = 1'b0;
  bit          check_enable = 1'b0;
  int          send_gap_percent = 0;
  bit          fill_idle_data = 1'b0;
  int          credit_delay_min = 2;
  int          credit_delay_max = 2;
  int unsigned random_state = 32'h2545_f491;

  // beats to send, with a flag on each header beat
  bit [127:0]  send_queue[$];
  bit          send_header_queue[$];

  // logs read by the scoreboard
  bit [127:0]  rx_beat_log[$];
  longint      rx_cycle_log[$];
  bit          rx_drop_log[$];
  bit [127:0]  tx_header_log[$];
  longint      tx_header_cycle_log[$];

  // link state
  longint      cycle = 0;
  bit          link_up = 1'b0;
  bit          ready_seen = 1'b0;
  int          cycles_since_down = 1000;
  int          send_credits = 0;
  int          node_credits = 0;
  int          initial_credits = 0;
  longint      credit_due[$];
  longint      last_due = 0;

  // counters
  longint      beats_sent = 0;
  longint      beats_received = 0;
  longint      credits_received = 0;
  longint      link_drops = 0;
  longint      flushed_beats = 0;
  int          errors = 0;
  string       first_error;

  initial begin
    tx_data = '0;
    tx_valid = 1'b0;
    rx_credit = 1'b0;
    peer_ready = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors == 1)
      first_error = $sformatf("%s link, cycle %0d: %s", NAME, cycle, text);
    if (errors <= REPORT_LIMIT)
      $display("FAIL %s link, cycle %0d: %s", NAME, cycle, text);
  endtask

  task automatic send(input bit [127:0] beat, input bit header);
    send_queue.push_back(beat);
    send_header_queue.push_back(header);
  endtask

  function automatic bit idle();
    return send_queue.size() == 0;
  endfunction

  // One cycle of the neighbour, called by the bench on every falling edge.
  task automatic step();
    bit link_now;
    bit node_view_up;
    bit tolerated;
    int delay;

    cycle++;

    // follow the link state
    link_now = ready_level && (node_ready === 1'b1);
    node_view_up = (node_ready === 1'b1) && ready_seen;
    if (link_up && !link_now) begin
      link_up = 1'b0;
      cycles_since_down = 0;
      send_credits = 0;
      node_credits = 0;
      initial_credits = 0;
      credit_due.delete();
      flushed_beats += send_queue.size();
      send_queue.delete();
      send_header_queue.delete();
      rx_beat_log.push_back('0);
      rx_cycle_log.push_back(cycle);
      rx_drop_log.push_back(1'b1);
      link_drops++;
    end else if (!link_up && link_now) begin
      link_up = 1'b1;
      initial_credits = FIFO_BEATS;
      last_due = cycle;
    end else if (!link_up) begin
      cycles_since_down++;
    end
    tolerated = !check_enable || (cycles_since_down < LINK_GRACE);

    if (check_enable && $isunknown(node_ready))
      report("node ready is unknown");

    // count credits from the node
    if (check_enable && tx_credit !== 1'b0) begin
      if (tx_credit !== 1'b1) begin
        report("credit is unknown");
      end else if (link_up && node_view_up) begin
        credits_received++;
        send_credits++;
        if (send_credits > FIFO_BEATS)
          report($sformatf("node returned %0d credits for a FIFO of %0d beats", send_credits, FIFO_BEATS));
      end else if (!tolerated && !link_up) begin
        report("credit pulse while the link is down");
      end else if (!tolerated) begin
        report("credit pulse before the node saw this side ready");
      end
    end

    // take beats from the node
    if (check_enable && rx_valid !== 1'b0) begin
      if (rx_valid !== 1'b1) begin
        report("valid is unknown");
      end else if (link_up && node_view_up) begin
        beats_received++;
        if (node_credits == 0)
          report("beat sent without a credit");
        else
          node_credits--;
        rx_beat_log.push_back(rx_data);
        rx_cycle_log.push_back(cycle);
        rx_drop_log.push_back(1'b0);
        delay = credit_delay_min;
        if (credit_delay_max > credit_delay_min)
          delay += next_random() % (credit_delay_max - credit_delay_min + 1);
        if (cycle + delay > last_due)
          last_due = cycle + delay;
        else
          last_due = last_due + 1;
        credit_due.push_back(last_due);
      end else if (!tolerated && !link_up) begin
        report("beat sent while the link is down");
      end else if (!tolerated) begin
        report("beat sent before the node saw this side ready");
      end
    end

    // return credits, the initial eight first
    rx_credit = 1'b0;
    if (link_up && initial_credits > 0) begin
      rx_credit = 1'b1;
      initial_credits--;
      node_credits++;
    end else if (link_up && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      rx_credit = 1'b1;
      void'(credit_due.pop_front());
      node_credits++;
    end

    // send one beat when a credit is held
    tx_valid = 1'b0;
    tx_data = '0;
    if (fill_idle_data)
      tx_data = {next_random(), next_random(), next_random(), next_random()};
    if (link_up && send_credits > 0 && send_queue.size() > 0) begin
      if (send_gap_percent == 0 || (next_random() % 100) >= send_gap_percent) begin
        tx_valid = 1'b1;
        tx_data = send_queue.pop_front();
        if (send_header_queue.pop_front()) begin
          tx_header_log.push_back(tx_data);
          tx_header_cycle_log.push_back(cycle);
        end
        send_credits--;
        beats_sent++;
      end
    end

    peer_ready = ready_level;
    ready_seen = ready_level;
  endtask

endmodule
