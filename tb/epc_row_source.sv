// Channel row source

`timescale 1ns/1ps

module epc_row_source (
  output logic [127:0] data,
  output logic         valid,
  input  logic         ready
);

  // settings from the test
  int          gap_percent = 0;
  bit          fill_idle_data = 1'b0;
  int unsigned random_state = 32'h9e37_79b9;

  // beats to send, with flags on the first and last beat of each subband
  bit [127:0]  beat_queue[$];
  bit          first_queue[$];
  bit          last_queue[$];

  // acceptance log read by the scoreboard
  longint      first_accept_log[$];
  longint      last_accept_log[$];
  longint      first_accept_cycle = -1;
  longint      first_ready_cycle = -1;

  longint      cycle = 0;
  longint      beats_accepted = 0;
  bit          holding = 1'b0;

  initial begin
    data = '0;
    valid = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic send(input bit [127:0] beat, input bit first, input bit last);
    beat_queue.push_back(beat);
    first_queue.push_back(first);
    last_queue.push_back(last);
  endtask

  task automatic flush();
    beat_queue.delete();
    first_queue.delete();
    last_queue.delete();
    holding = 1'b0;
    valid = 1'b0;
    first_accept_cycle = -1;
    first_ready_cycle = -1;
  endtask

  function automatic bit idle();
    return beat_queue.size() == 0;
  endfunction

  // One cycle of the source, called by the bench on every falling edge.
  // A beat stays offered until it is taken, so gaps only fall between beats.
  task automatic step();
    cycle++;
    if (!holding && beat_queue.size() > 0) begin
      if (gap_percent == 0 || (next_random() % 100) >= gap_percent)
        holding = 1'b1;
    end

    valid = holding;
    data = '0;
    if (fill_idle_data)
      data = {next_random(), next_random(), next_random(), next_random()};
    if (holding)
      data = beat_queue[0];

    if (first_ready_cycle < 0 && ready === 1'b1)
      first_ready_cycle = cycle;

    // count a beat taken at the coming edge
    if (holding && ready === 1'b1) begin
      beats_accepted++;
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      void'(beat_queue.pop_front());
      if (first_queue.pop_front())
        first_accept_log.push_back(cycle);
      if (last_queue.pop_front())
        last_accept_log.push_back(cycle);
      holding = 1'b0;
    end
  endtask

endmodule
