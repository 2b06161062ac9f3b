// Power window of a bench run

module epc_power_window;

  // The bench counts cycles on the falling edge of clk. Keep the time of
  // every count, because the simulator rounds the clock's half periods to
  // whole picoseconds and the period is not a whole number of them.
  realtime cycle_time [longint];

  always @(epc_tb.cycle)
    cycle_time[epc_tb.cycle] = $realtime;

  function automatic longint picoseconds(input longint count);
    if (!cycle_time.exists(count))
      return -1;
    return longint'(cycle_time[count] * 1000.0);
  endfunction

  function automatic void print_window(input longint first, input longint last);
    $display("POWER window %s cycles %0d %0d ps %0d %0d", epc_tb.test_name, first, last, picoseconds(first),
             picoseconds(last));
  endfunction

  // Mark where the window starts while the run passes it
  longint mark_cycle = -1;
  initial
    void'($value$plusargs("power_mark=%d", mark_cycle));

  always @(epc_tb.cycle)
    if (epc_tb.cycle == mark_cycle)
      $display("POWER mark cycle %0d ps %0d", mark_cycle, picoseconds(mark_cycle));

  // Report the steady-state window of each power run
  final begin
    case (epc_tb.test_name)
      "workload":
        // One tail period, from the last precoder beat of the first subband
        // to that of the second.
        if (epc_tb.slot_count >= 2 && epc_tb.slot_prec_last[0] >= 0 && epc_tb.slot_prec_last[1] >= 0)
          print_window(epc_tb.slot_prec_last[0], epc_tb.slot_prec_last[1]);
        else
          $display("POWER window workload not found");
      "partial":
        print_window(epc_tb.case_start_cycle, epc_tb.case_start_cycle + epc_tb.PACE_CYCLES);
      "idle":
        print_window(epc_tb.cycle - epc_tb.IDLE_ACCESSES * epc_tb.IDLE_ACCESS_CYCLES, epc_tb.cycle);
      default:
        $display("POWER window %s none", epc_tb.test_name);
    endcase
  end

endmodule

bind epc_tb epc_power_window u_power_window ();
