// Divider testbench

`timescale 1ns / 1ps

module divider_tb;

  localparam MAX_VECTORS = 200000;
  localparam LATENCY_LIMIT = 40;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg in_valid = 1'b0;
  reg [3:0] in_layer;
  reg in_zero;
  reg [31:0] in_lambda;
  reg [5:0] in_shift;
  reg [31:0] in_sigma2;
  wire out_valid;
  wire [3:0] out_layer;
  wire [30:0] out_d;

  epc_divider dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_layer(in_layer),
    .in_zero(in_zero),
    .in_lambda(in_lambda),
    .in_shift(in_shift),
    .in_sigma2(in_sigma2),
    .out_valid(out_valid),
    .out_layer(out_layer),
    .out_d(out_d)
  );

  always #0.5 clk = ~clk;

  reg vector_zero [0:MAX_VECTORS - 1];
  reg [31:0] vector_lambda [0:MAX_VECTORS - 1];
  reg [5:0] vector_shift [0:MAX_VECTORS - 1];
  reg [31:0] vector_sigma2 [0:MAX_VECTORS - 1];
  reg [30:0] vector_d [0:MAX_VECTORS - 1];
  integer vector_count;

  integer cycle = 0;
  integer passed = 0;
  integer failed = 0;
  integer sent = 0;
  integer received = 0;
  integer sent_index [0:MAX_VECTORS - 1];
  integer sent_cycle [0:MAX_VECTORS - 1];
  integer latency = -1;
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
        path = "divider_vectors.txt";
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("cannot open %s", path);
        $fatal(1);
      end
      vector_count = 0;
      while (!$feof(file) && vector_count < MAX_VECTORS) begin
        fields = $fscanf(file, "%h %h %h %h %h\n", vector_zero[vector_count], vector_lambda[vector_count],
                         vector_shift[vector_count], vector_sigma2[vector_count], vector_d[vector_count]);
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
      $display("loaded %0d reciprocals from %s", vector_count, path);
    end
  endtask

  // Check every output against the oldest operand in flight
  always @(posedge clk) begin
    if (!rst_n && reset_cycles > 0 && out_valid !== 1'b0) begin
      $display("cycle %0d: out_valid is not low in reset", cycle);
      failed = failed + 1;
    end
    if (rst_n && out_valid) begin
      if (received >= sent) begin
        $display("cycle %0d: output with no operand in flight", cycle);
        failed = failed + 1;
      end else begin
        integer index;
        index = sent_index[received];
        if (out_d !== vector_d[index] || out_layer !== index[3:0]) begin
          $display("reciprocal %0d: got %h layer %0d, expected %h layer %0d", index, out_d, out_layer,
                   vector_d[index], index[3:0]);
          failed = failed + 1;
        end else begin
          passed = passed + 1;
        end
        if (latency < 0)
          latency = cycle - 1 - sent_cycle[received];
        else if (latency != cycle - 1 - sent_cycle[received]) begin
          $display("reciprocal %0d: latency %0d, earlier %0d", index, cycle - 1 - sent_cycle[received], latency);
          failed = failed + 1;
        end
        received = received + 1;
      end
    end
  end

  // Offer one operand
  task send(input integer index);
    begin
      in_valid <= 1'b1;
      in_layer <= index[3:0];
      in_zero <= vector_zero[index];
      in_lambda <= vector_lambda[index];
      in_shift <= vector_shift[index];
      in_sigma2 <= vector_sigma2[index];
      sent_index[sent] = index;
      sent_cycle[sent] = cycle;
      sent = sent + 1;
      @(posedge clk);
    end
  endtask

  task idle;
    begin
      in_valid <= 1'b0;
      in_layer <= 4'bx;
      in_zero <= 1'bx;
      in_lambda <= 32'bx;
      in_shift <= 6'bx;
      in_sigma2 <= 32'bx;
      @(posedge clk);
    end
  endtask

  integer next;
  integer waited;

  initial begin
    load_vectors();
    in_layer = 4'bx;
    in_zero = 1'bx;
    in_lambda = 32'bx;
    in_shift = 6'bx;
    in_sigma2 = 32'bx;

    // hold reset
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // one operand a cycle, with a gap now and then
    for (next = 0; next < vector_count; next = next + 1) begin
      send(next);
      if ($urandom_range(9) == 0)
        idle();
      if ((next + 1) % 5000 == 0)
        $display("  %0d reciprocals sent", next + 1);
    end
    idle();
    waited = 0;
    while (received < sent && waited < 2 * LATENCY_LIMIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (received != sent) begin
      $display("%0d outputs missing", sent - received);
      failed = failed + sent - received;
    end

    // reset while results leave, then an operand in the first cycle after it
    for (next = 0; next < 24; next = next + 1)
      send(next);
    rst_n <= 1'b0;
    idle();
    idle();
    sent = received;
    rst_n <= 1'b1;
    for (next = 0; next < 16; next = next + 1)
      send(next);
    idle();
    waited = 0;
    while (received < sent && waited < 2 * LATENCY_LIMIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (received != sent) begin
      $display("%0d outputs missing after reset", sent - received);
      failed = failed + sent - received;
    end
    $display("  reset in flight checked");

    $display("latency %0d cycles (limit %0d)", latency, LATENCY_LIMIT);
    if (latency < 0 || latency > LATENCY_LIMIT) begin
      $display("latency out of range");
      failed = failed + 1;
    end
    $display("divider: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
