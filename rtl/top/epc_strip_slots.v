// Subband slot table

module epc_strip_slots (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         arrive_valid,
  input  [4:0]  arrive_slot,
  input         complete_valid,
  input  [4:0]  complete_slot,
  input         stage_valid,
  input  [4:0]  stage_slot,
  input         start_valid,
  input  [4:0]  start_slot,
  input         start_final,
  input         finish_valid,
  input  [4:0]  finish_slot,
  input         abort_valid,
  input  [4:0]  abort_slot,
  input         pass_valid,
  input  [17:0] pass_mask,
  input         clear_all,
  input  [17:0] query_hot,
  output [17:0] earlier,
  output [17:0] oldest,
  output [17:0] free,
  output [17:0] arriving,
  output [17:0] complete,
  output [17:0] sent,
  output reg    sent_two,
  output reg [4:0] held_count,
  output reg [4:0] freed_count
);

  localparam [2:0] FREE     = 3'd0;
  localparam [2:0] ARRIVING = 3'd1;
  localparam [2:0] COMPLETE = 3'd2;
  localparam [2:0] SENT     = 3'd3;
  localparam [2:0] FINAL    = 3'd4;
  localparam [2:0] STAGED   = 3'd5;

  wire [17:0] held;
  wire [17:0] in_flight;
  wire [17:0] killed;
  wire [17:0] leaving;
  wire [89:0] ranks;
  wire [323:0] ahead;
  reg         event_q;
  wire        state_clk;
  wire        count_clk;

  // Clock the table only when a slot changes, and the counts a cycle later
  wire any_event = arrive_valid || complete_valid || stage_valid || start_valid || finish_valid || abort_valid || pass_valid || clear_all;

  epc_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (any_event || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  epc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (any_event || event_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      event_q <= 1'b0;
    else
      event_q <= any_event;
  end

  // Count the set bits of 18 flags as a tree
  function [4:0] count18;
    input [17:0] flags;
    reg   [1:0]  group0;
    reg   [1:0]  group1;
    reg   [1:0]  group2;
    reg   [1:0]  group3;
    reg   [1:0]  group4;
    reg   [1:0]  group5;
    reg   [2:0]  pair0;
    reg   [2:0]  pair1;
    reg   [2:0]  pair2;
    begin
      group0 = {1'b0, flags[0]} + {1'b0, flags[1]} + {1'b0, flags[2]};
      group1 = {1'b0, flags[3]} + {1'b0, flags[4]} + {1'b0, flags[5]};
      group2 = {1'b0, flags[6]} + {1'b0, flags[7]} + {1'b0, flags[8]};
      group3 = {1'b0, flags[9]} + {1'b0, flags[10]} + {1'b0, flags[11]};
      group4 = {1'b0, flags[12]} + {1'b0, flags[13]} + {1'b0, flags[14]};
      group5 = {1'b0, flags[15]} + {1'b0, flags[16]} + {1'b0, flags[17]};
      pair0 = {1'b0, group0} + {1'b0, group1};
      pair1 = {1'b0, group2} + {1'b0, group3};
      pair2 = {1'b0, group4} + {1'b0, group5};
      count18 = {2'b00, pair0} + {2'b00, pair1} + {2'b00, pair2};
    end
  endfunction

  // Tell whether at least two of 18 flags are set
  function two18;
    input [17:0] flags;
    reg   [5:0]  any;
    reg   [5:0]  two;
    reg          any_low;
    reg          any_high;
    reg          two_low;
    reg          two_high;
    integer      group;
    begin
      for (group = 0; group < 6; group = group + 1) begin
        any[group] = flags[3*group] | flags[3*group+1] | flags[3*group+2];
        two[group] = (flags[3*group] & flags[3*group+1]) | (flags[3*group] & flags[3*group+2]) | (flags[3*group+1] & flags[3*group+2]);
      end
      any_low = any[0] | any[1] | any[2];
      any_high = any[3] | any[4] | any[5];
      two_low = two[0] | two[1] | two[2] | (any[0] & any[1]) | (any[0] & any[2]) | (any[1] & any[2]);
      two_high = two[3] | two[4] | two[5] | (any[3] & any[4]) | (any[3] & any[5]) | (any[4] & any[5]);
      two18 = two_low | two_high | (any_low & any_high);
    end
  endfunction

  // Relate every pair of held slots by the order in which their rows came
  // in: ahead[18*s+k] is set when slot k arrived ahead of slot s. Held
  // slots have distinct ranks, so each pair needs one comparator.
  genvar row;
  genvar column;
  generate
    for (row = 0; row < 18; row = row + 1) begin : g_row
      for (column = 0; column < 18; column = column + 1) begin : g_column
        if (column < row) begin : g_compare
          assign ahead[18*row+column] = ranks[5*column +: 5] < ranks[5*row +: 5];
        end else if (column > row) begin : g_mirror
          assign ahead[18*row+column] = !ahead[18*column+row];
        end else begin : g_self
          assign ahead[18*row+column] = 1'b0;
        end
      end
    end
  endgenerate

  // Mark the held slots whose rows came in before those of the queried one
  genvar query;
  genvar other;
  generate
    for (query = 0; query < 18; query = query + 1) begin : g_earlier
      wire [17:0] hits;

      for (other = 0; other < 18; other = other + 1) begin : g_hit
        assign hits[other] = query_hot[other] && ahead[18*other+query];
      end
      assign earlier[query] = held[query] && |hits;
    end
  endgenerate

  // Mark the arriving or complete slot that came in first
  wire [17:0] waiting = arriving | complete;

  genvar first;
  generate
    for (first = 0; first < 18; first = first + 1) begin : g_oldest
      assign oldest[first] = waiting[first] && !(|(waiting & ahead[18*first +: 18]));
    end
  endgenerate

  // Keep the slots that no event frees in this cycle
  wire [17:0] staying = held & ~leaving;

  genvar slot;
  generate
    for (slot = 0; slot < 18; slot = slot + 1) begin : g_slot
      localparam [4:0] NUMBER = slot;
      reg [2:0] state;

      assign held[slot] = (state != FREE);
      assign in_flight[slot] = (state == COMPLETE) || (state == STAGED) || (state == SENT) || (state == FINAL);
      assign arriving[slot] = (state == ARRIVING);
      assign complete[slot] = (state == COMPLETE);
      assign sent[slot] = (state == SENT);
      assign free[slot] = !held[slot];

      // Free a slot on an abort, or a complete one that the Gram messages
      // passed by. A staged slot has its message, so no pass frees it.
      assign killed[slot] = (in_flight[slot] && (clear_all || (abort_valid && abort_slot == NUMBER))) || (pass_valid && pass_mask[slot] && state == COMPLETE);

      assign leaving[slot] = killed[slot] || (finish_valid && finish_slot == NUMBER);

      // Rank the slot among the held ones by arrival, 0 for the first. An
      // arriving subband comes after every slot that stays, and the others
      // count again the staying slots that arrived before them, which keeps
      // the ranks below 18 whatever the numbers of the subbands.
      reg [4:0] rank;

      always @(posedge state_clk) begin
        if (!rst_n)
          rank <= 5'd0;
        else if (arrive_valid && arrive_slot == NUMBER && !held[slot])
          rank <= count18(staying);
        else
          rank <= count18(staying & ahead[18*slot +: 18]);
      end

      assign ranks[5*slot +: 5] = rank;

      // Step the slot through its life
      always @(posedge state_clk) begin
        if (!rst_n)
          state <= FREE;
        else if (killed[slot])
          state <= FREE;
        else if (finish_valid && finish_slot == NUMBER)
          state <= FREE;
        else if (start_valid && start_slot == NUMBER)
          state <= start_final ? FINAL : SENT;
        else if (stage_valid && stage_slot == NUMBER)
          state <= STAGED;
        else if (complete_valid && complete_slot == NUMBER)
          state <= COMPLETE;
        else if (arrive_valid && arrive_slot == NUMBER)
          state <= ARRIVING;
      end
    end
  endgenerate

  // Register the counts for the status and the admission rule
  always @(posedge count_clk) begin
    if (!rst_n) begin
      sent_two <= 1'b0;
      held_count <= 5'd0;
      freed_count <= 5'd0;
    end else begin
      sent_two <= two18(sent);
      held_count <= count18(held);
      freed_count <= count18(killed);
    end
  end

endmodule
