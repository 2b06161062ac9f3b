tile-bench-1: the tile judged by its own testbench
==================================================

Until release 1.0 the tile level had the top-level testbench as its
bench, with the mutant in t0, and the tile's release run failed on
mutants alone: 25 of 30, under the bar of 26 (signoff-4). The five
survivors change values at the tile's pins, which only the node around
the tile hides. The tile is handed off as a macro, so it is now verified
at its own pins. The bench of ``designs/epc_tile.json`` is the tile
testbench ``epc_tile_tb`` (``doc/verification.rst``, section Tile
testbench), written from the tile's description and the reference model,
with eleven runs, and the workload case that it plays
(``tests/cases/tile_workload``) comes from ``model/make_tile_workload.tcl``.
The RTL is that of f75a442 and the layouts those of release 1.0.

Writing the bench exposed four points that the tile's description left
open or stated wrongly, and the description was corrected (commit
2b8bb5e). It fixed no cycle for ring rows and did not say that data
outputs hold between results. A GRAM on the same entry one cycle after
another loses a sum, which the description's "one operation a cycle"
allowed; the sequencer never does it. The reset loads D and the other
data registers from whatever their inputs hold, where the description
was read as keeping them. A result due in the third cycle of a reset
still loads its data output, with the valid low::

    FAIL cycle 646: gather_data ...3f8ce5ba while valid is low, last result ...374992fa

Each is now part of the description and checked by the bench.

A first version of the bench left mutant 14 alive, a placement of the
APPLY schedule that starts work on a MAC unit in a cycle where the bus
gives it none. It shows only when an accumulation chain on that unit has
idle cycles inside it, which the description allows and the sequencer's
flow control produces. The width runs now put idle gaps before a quarter
of the stream operations, and the new ``gaps`` run runs Y and P chains
with gaps at four widths, which catches it.

The run: ``signoff run signoff/epc_tile.toml -j 14 --record`` on commit
83e8c1a and the released tile layout, 7 min 38 s, **SIGNOFF PASS**, 27
passed. The bench check took 37 s with its builds, and 0.16 s of
simulation for the eleven runs. Sign-off names, for each caught mutant,
the first run that failed in its own order of the runs.

========================  ===========================  ===========================
Figure                    Top-level testbench          Tile testbench
                          (signoff-4, release run)     (tile-bench-1)
========================  ===========================  ===========================
lines                     99.7%                        100% (576 of 576)
branches                  99.0%                        100% (309 of 309)
mutants, main draw        25 of 30 (83.3%)             29 of 30 (96.7%)
mutants, control logic    17 of 20 (85%)               18 of 20 (90%)
gate-level runs           24 of 24                     22 of 22
tile power in sign-off    7.306 mW (u_tile_t0,         7.491 mW (t1 through one
                          33,118 ns)                   subband, 10,913 ns)
========================  ===========================  ===========================

Survivors of the top-level testbench, and their answers now:

======  ============================================  ===============================
Mutant  Change                                        Tile testbench
======  ============================================  ===============================
8       bit 18 held at 1 in the positive overflow     caught by ``limits``: chains of
        test of the t20 recoder                       up to 130 YACC terms sweep t
                                                      round both limits
15      ``ring_tag_q[2]`` inverted                    caught by ``width4``: ring tags
                                                      are checked at every step
17      ``gather_valid_q`` set, not cleared, by       caught by ``width4``: no valid
        reset                                         may rise from the third cycle
                                                      of a reset
20      ``gram_fill`` held at 0                       caught by ``resets``: the fill
                                                      carries data in its lower half
21      ``~rst_n`` inverted in the enable of          survives; ``ring_input.py
        ``ring_in_gate``                              --every-index`` proves it
                                                      unobservable at every
                                                      ``tile_index``
100     ``walk_valid_q`` set by reset (control)       caught by ``inactive``
106     ``op_hot[1]`` stuck at 1 in the root clock's  survives: the root clock runs
        busy term (control)                           for a CONFIG that an inactive
                                                      tile ignores, power only
108     ``work_arriving`` stuck at 1 (control)        survives: the root clock runs in
                                                      every cycle, power only
======  ============================================  ===============================

The tile's power in sign-off now comes from the tile testbench's workload
run, 7.491 mW against 7.306 mW from the top-level testbench (+2.5%, over
the record check's 2%, so the figure was recorded again). The tile under
test is t1, which writes the ring rows of every step into its column,
where t0 keeps its column and writes none. The window is one subband of
10,680 cycles with every stream ready, where the top's run spans 33 us
from the first row beat over three subbands and includes the first
subband's start. The data differ as well. The top's power in sign-off
counts each of its sixteen tiles with the tile's run, so it moves from
196.188 mW to 199.143 mW (16 times 0.185 mW); a run of the top's power
check with ``--record`` after the tile's run renewed that figure. Excerpts:
``runs/reports/epc_tile_tile_bench_1.txt`` and
``runs/reports/epc_top_power_tile_bench_1.txt``.

Not checked by this bench: the scan outputs, which the scan shift
simulation covers, a changing ``tile_index`` out of reset, SHIFT
amounts outside the sequencer's range, and VLOAD lanes beyond L'.
