// Tile port testbench

`timescale 1ns/1ps

module epc_tile_tb;

  localparam bit [3:0] OP_NOP = 4'd0;
  localparam bit [3:0] OP_CONFIG = 4'd1;
  localparam bit [3:0] OP_READ = 4'd4;
  localparam bit [3:0] OP_PAIRS = 4'd8;
  localparam bit [3:0] OP_APPLY = 4'd9;
  localparam bit [3:0] OP_TURN = 4'd10;

  // t1 at L' = 4 is active, holds tag 1 and takes the column of b0 (tag 2)
  localparam bit [3:0] TILE_INDEX = 4'd1;
  localparam int WIDTH = 4;
  localparam int OWN_TAG = 1;
  localparam int SOURCE_TAG = 2;
  localparam int READ_LATENCY = 2;
  localparam int APPLY_SUBSTEPS = 6;
  localparam int APPLY_DRAIN = 6;
  localparam int RESET_CYCLES = 6;
  localparam int QUIET_CYCLES = 20;
  localparam bit [19:0] UNIT_COEFFICIENT = 20'h40000;

  real         period_ns = 1.01725;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  longint      cycle = 0;
  int          errors = 0;
  string       first_error;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Design, with its partner and ring inputs looped back
  logic         bcast_valid = 1'b0;
  logic [3:0]   bcast_op = '0;
  logic [3:0]   bcast_idx = '0;
  logic [3:0]   bcast_sel = '0;
  logic [127:0] bcast_data = '0;
  wire          gather_valid;
  wire [127:0]  gather_data;
  wire          ring_out_valid;
  wire [3:0]    ring_out_idx;
  wire [3:0]    ring_out_tag;
  wire [95:0]   ring_out_data;
  wire          pair_out_valid;
  wire [3:0]    pair_out_idx;
  wire [95:0]   pair_out_data;

  epc_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_index     (TILE_INDEX),
    .bcast_valid    (bcast_valid),
    .bcast_op       (bcast_op),
    .bcast_idx      (bcast_idx),
    .bcast_sel      (bcast_sel),
    .bcast_data     (bcast_data),
    .gather_valid   (gather_valid),
    .gather_data    (gather_data),
    .ring_in_valid  (ring_out_valid),
    .ring_in_idx    (ring_out_idx),
    .ring_in_tag    (4'(SOURCE_TAG)),
    .ring_in_data   (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_idx   (ring_out_idx),
    .ring_out_tag   (ring_out_tag),
    .ring_out_data  (ring_out_data),
    .pair_in_valid  (pair_out_valid),
    .pair_in_idx    (pair_out_idx),
    .pair_in_data   (pair_out_data),
    .pair_out_valid (pair_out_valid),
    .pair_out_idx   (pair_out_idx),
    .pair_out_data  (pair_out_data),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       ()
  );

  //--------------------------------------------------------------------------
  // Reporting

  task automatic report(input string text);
    errors++;
    if (errors == 1)
      first_error = $sformatf("cycle %0d: %s", cycle, text);
    if (errors <= 30)
      $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  task automatic note(input string text);
    $display("[%0d] %s", cycle, text);
  endtask

  //--------------------------------------------------------------------------
  // Bench step on every falling edge: check the outputs, then drive the next
  // queued operation, so that both follow one order.

  typedef struct {
    bit [3:0]   op;
    bit [3:0]   idx;
    bit [3:0]   sel;
    bit [127:0] data;
    bit         valid;
  } operation_t;

  operation_t  queue [$];
  int          reset_cycles = 0;
  bit [31:0]   gather_due = '0;
  int          expected_tag = -1;
  int          ring_rows = 0;

  always @(negedge clk) begin
    operation_t next;
    cycle++;
    gather_due = gather_due >> 1;
    if (!rst_n)
      reset_cycles++;
    else
      reset_cycles = 0;

    // From the third cycle of reset no output is valid until an operation
    // asks for it.
    if (rst_n || reset_cycles > 2) begin
      if (gather_valid !== 1'b0 && !gather_due[0])
        report("gather_valid with no READ due");
      if (pair_out_valid !== 1'b0 && expected_tag < 0)
        report("pair_out_valid before any APPLY");
      if (ring_out_valid !== 1'b0 && expected_tag < 0)
        report("ring_out_valid before any APPLY");
    end
    if (gather_due[0] && gather_valid !== 1'b1)
      report($sformatf("no gather_valid %0d cycles after READ", READ_LATENCY));

    // Every ring row carries the tag of the column that the tile holds.
    if (ring_out_valid === 1'b1 && expected_tag >= 0) begin
      ring_rows++;
      if (ring_out_tag !== 4'(expected_tag))
        report($sformatf("ring_out_tag %0d for row %0d, expected %0d", ring_out_tag, ring_out_idx, expected_tag));
    end

    // drive the next operation, or none
    next = '{OP_NOP, 4'd0, 4'd0, 128'd0, 1'b0};
    if (queue.size() > 0)
      next = queue.pop_front();
    bcast_valid = next.valid;
    bcast_op = next.op;
    bcast_idx = next.idx;
    bcast_sel = next.sel;
    bcast_data = next.data;
    if (next.valid && next.op == OP_READ)
      gather_due[READ_LATENCY] = 1'b1;
    if (next.valid && next.op == OP_APPLY && expected_tag < 0)
      expected_tag = OWN_TAG;
    if (next.valid && next.op == OP_TURN)
      expected_tag = SOURCE_TAG;
  end

  //--------------------------------------------------------------------------
  // Stimulus

  task automatic issue(input bit [3:0] op, input bit [3:0] idx, input bit [3:0] sel, input bit [127:0] data);
    queue.push_back('{op, idx, sel, data, 1'b1});
  endtask

  task automatic idle(input int count);
    repeat (count)
      queue.push_back('{OP_NOP, 4'd0, 4'd0, 128'd0, 1'b0});
  endtask

  task automatic run_queue();
    while (queue.size() > 0)
      @(negedge clk);
    @(negedge clk);
  endtask

  // Rotate with c = 1 and s = 0 in both pairs, so that the column keeps
  // its values and only the tags move.
  task automatic jacobi_step();
    bit [127:0] data;
    data = '0;
    data[19:0] = UNIT_COEFFICIENT;
    data[83:64] = UNIT_COEFFICIENT;
    issue(OP_PAIRS, 4'd0, 4'd0, data);
    for (int pair = 0; pair < WIDTH / 2; pair++) begin
      data = '0;
      data[19:0] = UNIT_COEFFICIENT;
      data[67:64] = 4'(2 * pair);
      data[71:68] = 4'(2 * pair + 1);
      if (pair + 1 < WIDTH / 2) begin
        data[75:72] = 4'(2 * pair + 2);
        data[79:76] = 4'(2 * pair + 3);
        data[80] = 1'b1;
      end
      for (int substep = 0; substep < APPLY_SUBSTEPS; substep++)
        issue(OP_APPLY, 4'(pair), 4'(substep), data);
    end
    idle(APPLY_DRAIN - 1);
  endtask

  initial begin : main
    $display("[0] tile bench, tile %0d at L' = %0d, core clock %0.5f ns", TILE_INDEX, WIDTH, period_ns);
    note("checks: gather, ring and partner outputs valid only in answer to operations");
    note("checks: ring_out_tag is the tag of the column that the tile holds");

    // reset, then quiet outputs
    repeat (RESET_CYCLES)
      @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    note("reset released, outputs must stay quiet");
    idle(QUIET_CYCLES);
    run_queue();

    // CONFIG as a tail, then a READ that must answer once
    note("CONFIG and READ");
    issue(OP_CONFIG, 4'd0, 4'd0, 128'(32 + WIDTH));
    idle(2);
    issue(OP_READ, 4'd0, 4'd0, {56'd0, 4'd1, 64'd0, 4'd0});
    idle(QUIET_CYCLES);
    run_queue();

    // two Jacobi steps, the tag moving at the TURN between them
    note($sformatf("Jacobi step with tag %0d, then TURN with tag %0d from the ring", OWN_TAG, SOURCE_TAG));
    jacobi_step();
    issue(OP_TURN, 4'd0, 4'd0, 128'd1);
    idle(2);
    jacobi_step();
    idle(QUIET_CYCLES);
    run_queue();
    note($sformatf("%0d ring rows seen", ring_rows));
    if (ring_rows != 2 * WIDTH)
      report($sformatf("%0d ring rows in two steps, expected %0d", ring_rows, 2 * WIDTH));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks, first at %s", errors, first_error);
    $finish;
  end

  initial begin : watchdog
    #(period_ns * 2000);
    report("watchdog: the bench did not finish");
    $display("BENCH FAIL: %0d failed checks, first at %s", errors, first_error);
    $finish;
  end

endmodule
