// CORDIC unit testbench

`timescale 1ns / 1ps

module cordic_tb;

  localparam MAX_VECTORS = 200000;
  localparam BURST_LIMIT = 47;
  localparam TIMEOUT = 200;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg in_valid = 1'b0;
  reg [2:0] in_pair;
  reg [63:0] in_offdiag;
  reg [31:0] in_diag_p;
  reg [31:0] in_diag_q;
  wire out_valid;
  wire [2:0] out_pair;
  wire [19:0] out_c;
  wire [39:0] out_s;

  epc_cordic dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_pair(in_pair),
    .in_offdiag(in_offdiag),
    .in_diag_p(in_diag_p),
    .in_diag_q(in_diag_q),
    .out_valid(out_valid),
    .out_pair(out_pair),
    .out_c(out_c),
    .out_s(out_s)
  );

  always #0.5 clk = ~clk;

  reg [63:0] vector_offdiag [0:MAX_VECTORS - 1];
  reg [31:0] vector_diag_p [0:MAX_VECTORS - 1];
  reg [31:0] vector_diag_q [0:MAX_VECTORS - 1];
  reg [19:0] vector_c [0:MAX_VECTORS - 1];
  reg [39:0] vector_s [0:MAX_VECTORS - 1];
  integer vector_count;

  integer cycle = 0;
  integer passed = 0;
  integer failed = 0;
  integer expected_head = 0;
  integer expected_tail = 0;
  integer expected_index [0:7];
  integer expected_cycle [0:7];
  reg [2:0] expected_pair [0:7];
  integer latency = -1;
  integer worst_burst = 0;
  integer full_bursts = 0;
  integer last_out_cycle = 0;
  integer reset_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
  end

  // Load the vectors
  task load_vectors;
    string path;
    integer file;
    integer fields;
    begin
      if (!$value$plusargs("vectors=%s", path))
        path = "cordic_vectors.txt";
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("cannot open %s", path);
        $fatal(1);
      end
      vector_count = 0;
      while (!$feof(file) && vector_count < MAX_VECTORS) begin
        fields = $fscanf(file, "%h %h %h %h %h\n", vector_offdiag[vector_count], vector_diag_p[vector_count],
                         vector_diag_q[vector_count], vector_c[vector_count], vector_s[vector_count]);
        if (fields == 5)
          vector_count = vector_count + 1;
        else if (fields > 0) begin
          $display("unparsed line after vector %0d in %s", vector_count, path);
          $fatal(1);
        end
      end
      $fclose(file);
      if (vector_count == 0) begin
        $display("no vectors in %s", path);
        $fatal(1);
      end
      $display("loaded %0d rotations from %s", vector_count, path);
    end
  endtask

  // Check every output against the next expected rotation
  always @(posedge clk) begin
    if (!rst_n && reset_cycles > 0 && out_valid !== 1'b0) begin
      $display("cycle %0d: out_valid is not low in reset", cycle);
      failed = failed + 1;
    end
    if (rst_n && out_valid) begin
      if (expected_head == expected_tail) begin
        $display("cycle %0d: output with no pivot in flight", cycle);
        failed = failed + 1;
      end else begin
        integer slot;
        integer index;
        slot = expected_head % 8;
        index = expected_index[slot];
        if (out_c !== vector_c[index] || out_s !== vector_s[index] || out_pair !== expected_pair[slot]) begin
          $display("rotation %0d: got c %h s %h pair %0d, expected c %h s %h pair %0d", index, out_c, out_s,
                   out_pair, vector_c[index], vector_s[index], expected_pair[slot]);
          failed = failed + 1;
        end else begin
          passed = passed + 1;
        end
        if (latency < 0)
          latency = cycle - 1 - expected_cycle[slot];
        else if (latency != cycle - 1 - expected_cycle[slot]) begin
          $display("rotation %0d: latency %0d, earlier %0d", index, cycle - 1 - expected_cycle[slot], latency);
          failed = failed + 1;
        end
        expected_head = expected_head + 1;
        last_out_cycle = cycle - 1;
      end
    end
  end

  // Check that at most one pass loads the entry register a cycle
  always @(posedge clk) begin
    if (rst_n && (dut.input_valid + dut.gain_valid + dut.rotation_load + dut.replay_load > 1)) begin
      $display("cycle %0d: two passes load the entry register", cycle);
      failed = failed + 1;
    end
  end

  // Drive one burst of back-to-back pivots and wait for its last output
  task run_burst(input integer first, input integer size);
    integer n;
    integer start;
    integer waited;
    begin
      start = cycle;
      for (n = 0; n < size; n = n + 1) begin
        in_valid <= 1'b1;
        in_pair <= n;
        in_offdiag <= vector_offdiag[first + n];
        in_diag_p <= vector_diag_p[first + n];
        in_diag_q <= vector_diag_q[first + n];
        expected_index[expected_tail % 8] = first + n;
        expected_cycle[expected_tail % 8] = cycle;
        expected_pair[expected_tail % 8] = n;
        expected_tail = expected_tail + 1;
        @(posedge clk);
      end
      in_valid <= 1'b0;
      in_pair <= 3'bx;
      in_offdiag <= 64'bx;
      in_diag_p <= 32'bx;
      in_diag_q <= 32'bx;
      waited = 0;
      while (expected_head != expected_tail && waited < TIMEOUT) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (expected_head != expected_tail) begin
        $display("burst at rotation %0d: %0d outputs missing", first, expected_tail - expected_head);
        failed = failed + expected_tail - expected_head;
        expected_head = expected_tail;
      end else if (size == 8) begin
        full_bursts = full_bursts + 1;
        if (last_out_cycle - start > worst_burst)
          worst_burst = last_out_cycle - start;
      end
    end
  endtask

  // Reset the unit some cycles into a burst, then send a burst at once
  task reset_in_burst(input integer delay);
    integer n;
    begin
      for (n = 0; n < 8; n = n + 1) begin
        in_valid <= 1'b1;
        in_pair <= n;
        in_offdiag <= vector_offdiag[n];
        in_diag_p <= vector_diag_p[n];
        in_diag_q <= vector_diag_q[n];
        expected_index[expected_tail % 8] = n;
        expected_cycle[expected_tail % 8] = cycle;
        expected_pair[expected_tail % 8] = n;
        expected_tail = expected_tail + 1;
        @(posedge clk);
      end
      in_valid <= 1'b0;
      repeat (delay - 8) @(posedge clk);
      rst_n <= 1'b0;
      repeat (2) @(posedge clk);
      expected_head = expected_tail;
      rst_n <= 1'b1;
      run_burst(0, 8);
      $display("  reset %0d cycles into a burst checked", delay);
    end
  endtask

  integer next;
  integer size;
  integer gap;

  initial begin
    load_vectors();
    in_pair = 3'bx;
    in_offdiag = 64'bx;
    in_diag_p = 32'bx;
    in_diag_q = 32'bx;

    // hold reset
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // bursts of random size, every fourth one full
    next = 0;
    while (next < vector_count) begin
      size = (next / 8) % 4 == 0 ? 8 : 1 + $urandom_range(7);
      if (size > vector_count - next)
        size = vector_count - next;
      run_burst(next, size);
      next = next + size;
      gap = $urandom_range(2);
      repeat (gap) @(posedge clk);
      if (next % 2000 < size)
        $display("  %0d rotations checked", passed + failed);
    end

    // reset while the passes run and while results leave
    reset_in_burst(10);
    reset_in_burst(43);

    $display("latency %0d cycles, burst of 8 first in to last out %0d cycles over %0d bursts (limit %0d)",
             latency, worst_burst, full_bursts, BURST_LIMIT);
    if (worst_burst > BURST_LIMIT || full_bursts == 0) begin
      $display("burst of 8 exceeds the limit");
      failed = failed + 1;
    end
    $display("cordic: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
