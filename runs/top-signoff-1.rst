top-signoff-1: the first whole sign-off of the top
===================================================

``signoff run signoff/epc_top.toml --record`` ran on run B of
``top-route-1`` (the layout of commit 2c3aeae, before the ECO) with
``patience = 3``. It was stopped after 65 minutes inside the DRC check:
the deck cuts the merged GDS, which holds the sixteen routed tiles, into
546 windows, and 40 of them had finished, so the whole check would have
taken about eight hours. Every other check but the project checks at the
end had reported::

   PASS  design, bench, coverage, mutants, gatesim, size, equiv, rtl
   PASS  placement, macros, grid, power, parasitics, electrical, corners, lvs
   FAIL  structure    fail unread_input: 8 unread inputs not listed: ahb_hburst[0..2],
                      ahb_hprot[0..3], ahb_htrans[0]
   FAIL  crossings    fail unlisted/func: 198 crossings with no [[crossing]] entry
                      (the register unit's handshakes and held words)
                      fail reset/rst_n: rst_n reaches g_fanout[0].u_broadcast.u_field_gate.u_icg.ENA,
                      which is no flip-flop, and 615 more
   FAIL  slack        fail setup/func/SS: -0.037403 ns, u_sequencer.u_cordic.iteration[1]
                      .stage.out_directions[4] to iteration[2].stage.out_x[11]; 34 of 41178
                      endpoints miss
   FAIL  ir           fail drop/VSS: 2.467 % (at most 2), 17.3 mV at
                      u_gram_staging.u_sram_low.u_ram (28.9, 133.104)
   not finished: drc; not reached: clocks, sdc, constrained, exceptions, routing, levels,
   goals, record

Causes and fixes
----------------

==============  ====================================================  ===============================
Check           Cause                                                 Fix
==============  ====================================================  ===============================
structure       the AHB-Lite slave takes every transfer alone, so     ``[[allow]]`` with that reason
                burst, protection and NONSEQ/SEQ are not read
crossings       the register unit's crossing had no entries           ``[[crossing]]`` entries:
                                                                      synchroniser for the handshake
                                                                      bits, qualified for the held
                                                                      words
crossings       synthesis built the reset bypass as an OA222 with a   bypass select from kit cells
reset           consensus term, through which ``rst_n`` reaches       (commit f75a442)
                every core-reset register and clock-gate enable
                with ``test_mode`` at 0
slack           two dependent 20-bit add/subtract iterations in a     Vt-swap ECO (``top-eco-1``)
                CORDIC stage
ir              no VSS strap west of the first VDD strap, so the      VSS strap and bump column at
                Gram staging SRAMs drew ground current from 60 um     x = 10.3 um (commit 05a854b)
==============  ====================================================  ===============================

A check of ``crossings`` and ``structure`` alone on the same layout with
the new entries passed the unlisted crossings and the unread inputs, and
still failed ``reset/rst_n`` on the old netlist, as expected.

The run was stopped before it wrote its report, so its figures are only
those in the lines above. The VDD drop, read from the check's voltage
file, was 12.4 mV (1.77%) at the east staging SRAMs.

Not run: DRC of the top, which cannot finish in a working session at this
size. It stays listed in ``signoff/pending`` until a run without other
failures can be given the time.
