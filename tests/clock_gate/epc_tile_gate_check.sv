// Tile root clock gate check

`timescale 1ns/1ps

module epc_tile_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic [3:0] tile_index,
  input logic       bcast_valid,
  input logic [3:0] bcast_op,
  input logic [4:0] bcast_width,
  input logic       ring_in_valid,
  input logic       pair_in_valid,
  input logic       clk_root
);

  localparam logic [3:0] OP_CONFIG = 4'd1;

  // Windows, in cycles after the one in which the event is at the pins.
  // Tile, "Clock gating and reset": the arrival flop opens the gate in the
  // cycle after a CONFIG is at the pins, and the busy flop holds it open one
  // cycle after the CONFIG sits in the input register.
  localparam int CONFIG_WINDOW = 2;

  // Tile, "Clock gating and reset": the root enable follows the reset pin
  // in the first cycle, so the gate may open in the cycle after each cycle
  // with rst_n low.
  localparam int RESET_WINDOW = 1;

  // Tile, "Operations": MAXC has the longest latency, its result in cycle
  // 19. Its valid still has to fall then, and the busy flop adds a cycle.
  // Every other operation and link entry of an active tile gets the same
  // bound, which is conservative for them.
  localparam int WORK_WINDOW = 20;

  localparam int REPORT_LINES = 20;

  // Number the cycles from the first falling edge, where the bench drives
  // its first stimulus, so that they match its progress lines.
  int    cycle = -1;
  bit    judging = 1'b0;
  bit    active = 1'b0;
  int    open_until = 0;
  int    last_event = 0;
  string last_kind = "none";

  bit    required = 1'b0;
  bit    required_active = 1'b0;
  int    prior_event = 0;
  string prior_kind = "none";
  int    prior_until = 0;
  bit    root_rose = 1'b0;
  logic  root_level = 1'b0;

  int    judged_inactive = 0;
  int    judged_quiet = 0;
  int    violations = 0;
  string first_violation = "";
  int    longest_tail = 0;
  string longest_tail_kind = "none";

  string op_names [16] = '{"NOP", "CONFIG", "GRAM", "UADD", "READ", "RDV", "MAXC", "SHIFT",
                           "PAIRS", "APPLY", "TURN", "VLOAD", "DLOAD", "YACC", "PACC", "RDY"};

  // Extend the allowed window for an event in this cycle
  function automatic void allow(int window, string kind);
    if (cycle + window > open_until)
      open_until = cycle + window;
    last_event = cycle;
    last_kind = kind;
  endfunction

  // Note each rising edge of the gated clock
  always @(posedge clk_root) begin
    root_rose = 1'b1;
    root_level = clk_root;
  end

  // Sample the pins of the cycle that ends at this edge
  always @(posedge clk) begin
    int position;

    // Decide from earlier cycles whether the root clock must be stopped
    required = judging && (scan_en === 1'b0) && (cycle > open_until);
    required_active = active;
    prior_event = last_event;
    prior_kind = last_kind;
    prior_until = open_until;

    if ($isunknown({rst_n, scan_en, bcast_valid, ring_in_valid, pair_in_valid})
        || (bcast_valid === 1'b1 && $isunknown({bcast_op, bcast_width, tile_index}))) begin
      if (judging)
        $display("gate check: cycle %0d (%0.3f ns): unknown input, judging stops until the next reset", cycle, $realtime);
      judging = 1'b0;
      required = 1'b0;
    end else if (scan_en) begin
      // Scan shift leaves the tile in any state, so wait for a reset.
      judging = 1'b0;
    end else if (!rst_n) begin
      judging = 1'b1;
      active = 1'b0;
      allow(RESET_WINDOW, "reset");
    end else if (judging) begin
      if (active && (ring_in_valid || pair_in_valid))
        allow(WORK_WINDOW, ring_in_valid ? "ring entry" : "partner entry");
      if (active && bcast_valid && bcast_op != OP_CONFIG)
        allow(WORK_WINDOW, op_names[bcast_op]);

      // Apply a CONFIG at once, for the next cycle's pins
      if (bcast_valid && bcast_op == OP_CONFIG) begin
        allow(CONFIG_WINDOW, "CONFIG");
        position = 2 * tile_index[2:0] + tile_index[3];
        active = position < bcast_width;
      end
    end
  end

  // Judge the cycle that ended at the last rising edge
  always @(negedge clk) begin
    string reason;

    if (root_rose && judging && cycle - prior_event > longest_tail) begin
      longest_tail = cycle - prior_event;
      longest_tail_kind = prior_kind;
    end

    if (required) begin
      if (required_active)
        judged_quiet++;
      else
        judged_inactive++;
      if (root_rose) begin
        violations++;
        reason = required_active ? "an active tile with no work" : "a tile that is not active";
        reason = $sformatf("cycle %0d (%0.3f ns): root clock %s in %s, last event %s in cycle %0d, window ended in cycle %0d",
                           cycle, $realtime, (root_level === 1'b1) ? "rose" : "unknown", reason, prior_kind, prior_event, prior_until);
        if (violations == 1)
          first_violation = reason;
        if (violations <= REPORT_LINES)
          $display("gate check: VIOLATION %s", reason);
      end
    end

    root_rose = 1'b0;
    cycle++;
  end

  final begin
    if (violations > 0)
      $display("gate check: FAIL, %0d violations in %0d judged cycles, first at %s", violations,
               judged_inactive + judged_quiet, first_violation);
    else if (judged_inactive + judged_quiet == 0)
      $display("gate check: FAIL, no cycle was judged");
    else
      $display("gate check: PASS, %0d cycles judged (%0d not active, %0d active and quiet), longest open tail %0d cycles after %s",
               judged_inactive + judged_quiet, judged_inactive, judged_quiet, longest_tail, longest_tail_kind);
  end

endmodule
