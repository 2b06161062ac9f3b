// Chain bench components

package epc_chain_pkg;

  localparam int FIFO_BEATS = 8;
  localparam int LINK_GRACE = 3;
  localparam int REPORT_LIMIT = 20;

  // Passive monitor of one link between two nodes. Direction 0 carries
  // messages downstream, direction 1 upstream.
  class link_monitor;
    string       name;
    bit          check_enable = 1'b0;

    // beat logs read by the scoreboard, with a drop entry at each link-down
    bit [127:0]  beat_log [2][$];
    longint      cycle_log [2][$];
    bit          drop_log [2][$];

    // link state
    longint      cycle = 0;
    bit          link_up = 1'b0;
    int          cycles_since_down = 1000;
    int          credits [2] = '{0, 0};

    // counters
    longint      beats [2] = '{0, 0};
    longint      credit_pulses [2] = '{0, 0};
    longint      link_drops = 0;
    bit          moved = 1'b0;
    int          errors = 0;
    string       first_error;

    function new(input string link_name);
      name = link_name;
    endfunction

    function void report(input string text);
      errors++;
      if (errors == 1)
        first_error = $sformatf("%s link, cycle %0d: %s", name, cycle, text);
      if (errors <= REPORT_LIMIT)
        $display("FAIL %s link, cycle %0d: %s", name, cycle, text);
    endfunction

    function string direction_name(input int direction);
      if (direction == 0)
        return "downstream";
      return "upstream";
    endfunction

    // Check one direction. The sender registers a credit before it can use
    // it, so a beat is charged before the credit of the same cycle is added.
    function void step_direction(input int direction, input logic [127:0] data, input logic valid,
                                 input logic credit, input bit tolerated);
      if (valid !== 1'b0) begin
        if (valid !== 1'b1) begin
          report($sformatf("%s valid is unknown", direction_name(direction)));
        end else if (link_up) begin
          beats[direction]++;
          moved = 1'b1;
          if (credits[direction] == 0)
            report($sformatf("%s beat sent without a credit", direction_name(direction)));
          else
            credits[direction]--;
          beat_log[direction].push_back(data);
          cycle_log[direction].push_back(cycle);
          drop_log[direction].push_back(1'b0);
        end else if (!tolerated) begin
          report($sformatf("%s beat sent while the link is down", direction_name(direction)));
        end
      end

      if (credit !== 1'b0) begin
        if (credit !== 1'b1) begin
          report($sformatf("%s credit is unknown", direction_name(direction)));
        end else if (link_up) begin
          credit_pulses[direction]++;
          credits[direction]++;
          if (credits[direction] > FIFO_BEATS)
            report($sformatf("%s sender holds %0d credits for a FIFO of %0d beats", direction_name(direction),
                             credits[direction], FIFO_BEATS));
        end else if (!tolerated) begin
          report($sformatf("%s credit pulse while the link is down", direction_name(direction)));
        end
      end
    endfunction

    // Step one cycle on the falling edge
    function void step(input longint now, input logic [127:0] down_data, input logic down_valid,
                       input logic down_credit, input logic [127:0] up_data, input logic up_valid,
                       input logic up_credit, input logic upstream_ready, input logic downstream_ready);
      bit link_now;
      bit tolerated;

      cycle = now;
      moved = 1'b0;
      if (check_enable && $isunknown({upstream_ready, downstream_ready}))
        report("a node ready is unknown");

      // follow the link state
      link_now = (upstream_ready === 1'b1) && (downstream_ready === 1'b1);
      if (link_up && !link_now) begin
        link_up = 1'b0;
        cycles_since_down = 0;
        link_drops++;
        for (int direction = 0; direction < 2; direction++) begin
          credits[direction] = 0;
          beat_log[direction].push_back('0);
          cycle_log[direction].push_back(cycle);
          drop_log[direction].push_back(1'b1);
        end
      end else if (!link_up && link_now) begin
        link_up = 1'b1;
      end else if (!link_up) begin
        cycles_since_down++;
      end
      tolerated = !check_enable || cycles_since_down < LINK_GRACE;

      step_direction(0, down_data, down_valid, down_credit, tolerated);
      step_direction(1, up_data, up_valid, up_credit, tolerated);
    endfunction

    // Hand the oldest logged beat of a direction to the scoreboard. The
    // logs are read through this method because Verilator returned zeros
    // for a wide pop_front taken through a class handle from outside.
    function bit take(input int direction, output bit [127:0] beat, output longint at, output bit dropped);
      if (beat_log[direction].size() == 0)
        return 1'b0;
      beat = beat_log[direction].pop_front();
      at = cycle_log[direction].pop_front();
      dropped = drop_log[direction].pop_front();
      return 1'b1;
    endfunction

    function bit credits_home();
      return link_up && credits[0] == FIFO_BEATS && credits[1] == FIFO_BEATS;
    endfunction
  endclass

  // Channel rows of one node, offered back to back
  class row_feeder;
    bit [127:0]  beat_queue[$];
    int          slot_queue[$];
    bit          last_queue[$];

    // subbands whose last beat was taken, read by the scoreboard
    int          done_log[$];
    longint      done_cycle_log[$];

    bit [127:0]  data = '0;
    bit          valid = 1'b0;
    bit          holding = 1'b0;
    bit          moved = 1'b0;
    longint      beats_taken = 0;
    longint      offered_cycle = 0;
    int          last_slot_taken = -1;
    int          slot_beats_taken [int];
    int          wait_cycles [int];
    longint      wait_log[$];

    function void send(input bit [127:0] beat, input int slot, input bit last);
      beat_queue.push_back(beat);
      slot_queue.push_back(slot);
      last_queue.push_back(last);
    endfunction

    function bit idle();
      return beat_queue.size() == 0 && !holding;
    endfunction

    function int total_waits();
      int total;
      total = 0;
      foreach (wait_cycles[slot])
        total += wait_cycles[slot];
      return total;
    endfunction

    function string describe_waits();
      string text;
      text = "";
      foreach (wait_cycles[slot])
        text = {text, $sformatf(" %0d (%0d)", slot, wait_cycles[slot])};
      text = {text, ", at cycles"};
      foreach (wait_log[i])
        text = {text, $sformatf(" %0d", wait_log[i])};
      return text;
    endfunction

    // Describe the beat on offer, for the watchdog
    function string describe_offer(input longint now);
      int index;
      if (!holding)
        return "";
      index = slot_beats_taken.exists(slot_queue[0]) ? slot_beats_taken[slot_queue[0]] : 0;
      return $sformatf("row beat %0d of subband %0d offered for %0d cycles", index, slot_queue[0],
                       now - offered_cycle);
    endfunction

    function bit take(output int slot, output longint at);
      if (done_log.size() == 0)
        return 1'b0;
      slot = done_log.pop_front();
      at = done_cycle_log.pop_front();
      return 1'b1;
    endfunction

    function void flush();
      beat_queue.delete();
      slot_queue.delete();
      last_queue.delete();
      holding = 1'b0;
      valid = 1'b0;
    endfunction

    // Step one cycle. A beat stays offered until it is taken, and a cycle
    // in which it waits is counted against its subband.
    function void step(input longint now, input logic ready);
      moved = 1'b0;
      if (!holding && beat_queue.size() > 0) begin
        holding = 1'b1;
        offered_cycle = now;
      end
      valid = holding;
      data = holding ? beat_queue[0] : '0;
      if (holding && ready === 1'b1) begin
        beats_taken++;
        moved = 1'b1;
        last_slot_taken = slot_queue[0];
        if (slot_beats_taken.exists(slot_queue[0]))
          slot_beats_taken[slot_queue[0]]++;
        else
          slot_beats_taken[slot_queue[0]] = 1;
        if (last_queue[0]) begin
          done_log.push_back(slot_queue[0]);
          done_cycle_log.push_back(now);
        end
        void'(beat_queue.pop_front());
        void'(slot_queue.pop_front());
        void'(last_queue.pop_front());
        holding = 1'b0;
      end else if (holding) begin
        if (wait_log.size() < 64)
          wait_log.push_back(now);
        if (wait_cycles.exists(slot_queue[0]))
          wait_cycles[slot_queue[0]]++;
        else
          wait_cycles[slot_queue[0]] = 1;
      end
    endfunction
  endclass

  // Precoder rows of one node, with optional stalls and a long hold
  class precoder_sink;
    string       name;
    int          stall_percent = 0;
    bit          hold = 1'b0;
    int unsigned random_state = 32'h6d2b_79f5;

    // beats taken, read by the scoreboard
    bit [127:0]  beat_log[$];
    longint      cycle_log[$];

    longint      cycle = 0;
    longint      beats_taken = 0;
    longint      stalled_cycles = 0;
    bit          moved = 1'b0;
    bit          valid_before = 1'b0;
    bit          ready_before = 1'b0;
    bit [127:0]  data_before = '0;
    int          errors = 0;
    string       first_error;

    function new(input string node_name, input int unsigned seed);
      name = node_name;
      random_state ^= seed;
      if (random_state == 0)
        random_state = 32'h6d2b_79f5;
    endfunction

    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function void report(input string text);
      errors++;
      if (errors == 1)
        first_error = $sformatf("%s precoder port, cycle %0d: %s", name, cycle, text);
      if (errors <= REPORT_LIMIT)
        $display("FAIL %s precoder port, cycle %0d: %s", name, cycle, text);
    endfunction

    function bit take(output bit [127:0] beat, output longint at);
      if (beat_log.size() == 0)
        return 1'b0;
      beat = beat_log.pop_front();
      at = cycle_log.pop_front();
      return 1'b1;
    endfunction

    // Step one cycle and return the ready. The ready driven now meets the
    // valid seen now at the coming edge.
    function bit step(input longint now, input logic valid, input logic [127:0] data, input bit active);
      bit ready_now;

      cycle = now;
      moved = 1'b0;
      ready_now = !hold && (stall_percent == 0 || next_random() % 100 >= stall_percent);
      if (active) begin
        if (valid_before && !ready_before) begin
          if (valid !== 1'b1)
            report("prec_out_valid fell before its beat was taken");
          else if (data !== data_before)
            report("prec_out_data changed before its beat was taken");
        end
        if (valid === 1'b1 && ready_now) begin
          beats_taken++;
          moved = 1'b1;
          beat_log.push_back(data);
          cycle_log.push_back(cycle);
        end else if (valid === 1'b1) begin
          stalled_cycles++;
        end
      end
      valid_before = active && (valid === 1'b1);
      ready_before = ready_now;
      data_before = data;
      return ready_now;
    endfunction
  endclass

endpackage
