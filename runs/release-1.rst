release-1: release 1.0 from a clean checkout
============================================

A fresh clone of commit d57d2a4, with ``build/`` linked to an empty
folder, built both levels from synthesis, their hand-off views and the
project's own checks, and the sign-off command judged the result. The
first sign-off run of the top failed one item, a port without a buffer.
Its fix, commit 761db32, changes the top's second ECO round alone, so the
clone took that commit and ``make`` redid that stage and what follows
it; the stamps of the earlier stages, which compare the content of their
inputs, left them as built. The released layouts are those of 761db32:
the tile of d57d2a4, unchanged, and the top with one more buffer. A
second fresh clone, of 761db32, then built both levels from an empty
folder (``make tile top-eco-route``, 29 minutes 39 seconds on 8 threads,
beside the top's release run) and gave the same layouts: the files in
the table below, the tile's fast and typical timing views and the top's
parasitics were the same byte for byte, and the two GDS files held the
same records once the creation dates in their library and structure
headers were blanked. Later commits change documents, run records and
``runs/signoff.csv`` only.

``make signoff`` was not run as one command. Its three steps were run as
their own commands in the same clone, in its order where it mattered:
the build stage (``make tile top-eco-route``), the sign-off runs, and the
project's own checks (``make -k`` with the target's list and settings).
The split was needed because the sign-off figures of the new layouts had
to be written to ``runs/signoff.csv`` first: the record check compares
every later run with that file, and a release run cannot write it.

Build
-----

``make tile top-eco-route`` took 25 minutes 45 seconds on 8 threads, from
synthesis of the tile to the picture of the top's second ECO round. The
flow's own reports gave the figures of runs ``tile-route-3`` and
``top-route-3``, whose commits differ from d57d2a4 in documents alone:

===========================================  ===================================
Report                                       Figure
===========================================  ===================================
top after the second ECO round, slow         setup +47.9 ps, hold +31.6 ps
top after the second ECO round, fast         setup +287.5 ps, hold +8.5 ps
===========================================  ===================================

The files of those runs were not kept, so no byte comparison was made.

Port buffer
~~~~~~~~~~~

The record run of the top (below) failed one item of the electrical
check::

   FAIL  electrical   12 of 13 items passed, 1300 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: prec_out_ready

The input ``prec_out_ready`` drove a ``NOR2x1`` directly, from the
floorplan on. The flow's port buffering had put 669 buffers on the other
inputs at global placement and passed over this one
without a message, and the cause inside that step was not found. Commit
761db32 lets the second ECO round plan a buffer for every input port
that reaches a cell other than a buffer, clock ports and the constant
``test_mode`` and ``scan_en`` aside, and place it beside the load
nearest to the pin. The round, with the flow's final report and GDS
merge, ran again in 5 minutes 30 seconds. It planned the same 54 swaps, 2
repeaters and 11 hold buffers as before, and one port buffer, and routed
with 0 violations; the flow's reports gave the same setup and hold
figures as above. The first record run was stopped.

To let a later build be compared, these are the first 16 hex digits of
the SHA-256 of the main results of 761db32:

==============================  ==================
File                            SHA-256, first 16
==============================  ==================
tile ``final.def``              b1978b9fd57d4504
tile ``final.v``                bdcfc22e74bb48ac
tile ``epc_tile.lef``           0b2e1d176f07446a
tile ``epc_tile_slow.lib``      4304ee202cbde3f9
top ``eco_route.def``           8f5db85c53b522bf
top ``eco_route.v``             4dc9f610d8c67210
==============================  ==================

The project's own checks
------------------------

``make -k tile-scan top-scan top-xcheck top-xcheck-netlist flat-timing
clock-check share-check power`` with the final tile netlist and the
top's routed database, as ``make signoff`` gives them, ran on the layouts
of d57d2a4 (14 minutes) and again on those of 761db32 (26 minutes, beside
two sign-off runs). Every check passed both times, with the same
figures::

   scan shift: 12 chains traced, 5562 flops, longest 464
   scan shift of epc_tile: PASS
   scan shift: 224 chains traced, 106117 flops, longest 544
   scan shift of epc_top: PASS
   four-state check of epc_top: PASS        (RTL)
   four-state check of epc_top: PASS        (netlists)
   flat timing slow func: PASS              setup +33.2 ps, hold +31.6 ps
   flat timing slow shift: PASS             setup +7,001.6 ps, hold +31.6 ps
   flat timing fast func: PASS              setup +296.7 ps, hold +6.8 ps
   flat timing fast shift: PASS             setup +7,430.3 ps, hold +6.8 ps
   insertion delay 535.7 ps late at u_sequencer.u_cordic.input_re[0]$_DFFE_PP_/CLK, at most 595.0 ps
   skew 93.1 ps over 105852 sinks, at most 100.0 ps
   port registers: 837, mean 479.8 ps, 461.7 to 496.0 ps, 18.1 ps from the mean, at most 50.0 ps
   clock check slow: PASS
   share check epc_tile: PASS               SLVT 7.6%, gated 99.9%
   share check epc_top: PASS                SLVT 6.7%, gated 96.7%
   all levels                               SLVT 7.5%, gated 99.4%
   POWER PASS

Standard-cell power of both levels on the workload's windows, at TT with
the extracted parasitics:

========  ===========  ========  ==========  ===========  ==================
Load      Tiles, mW    Top, mW   Total, mW   SRAMs, mW    Share of full load
========  ===========  ========  ==========  ===========  ==================
full      120.697      9.643     130.341     25.619       100%
partial   4.928        4.841     9.769       24.965       7.49%, limit 30%
idle      1.745        4.171     5.917       24.960       4.54%, limit 15%
========  ===========  ========  ==========  ===========  ==================

The SRAMs' power is apart from these figures and is an estimate, since
their views are typical only. The throughput bounds come from the
sustained workload of the bench, which sign-off runs on the RTL:
``tail_cycles`` = 10,698 (bound 11,000) and ``relay_cycles`` = 790 (bound
800), the figures ``bench_tail_cycles`` and ``bench_relay_cycles`` of
both sign-off runs below.

Hand-off views
--------------

``make views`` and then ``make views-check`` in the same clone, after the
build of d57d2a4 and again after that of 761db32. Both passed both times,
with the same figures. Each SDC, read back alone on its level's netlist and
parasitics, gave the slack of the constraints it was written from, 0.000
ps apart; the merged GDS holds the tile's 465,337 instances and 387,315
shapes in each of its 16 placements; and the views' own checks gave::

   view timing slow: 9 ports without an arc in the view: test_mode ahb_hburst[2] ...
   slow setup worst difference   0.03 ps at ahb_haddr[3] (hclk), tolerance 0.5 ps
   slow hold  worst difference  -0.01 ps at up_rx_data[122] (clk), tolerance 0.5 ps
   slow late  worst difference   1.54 ps at scan_out[38] (clk), tolerance 2.0 ps
   slow early worst difference  -0.96 ps at dn_tx_data[14] (clk), tolerance 2.0 ps
   view timing slow: PASS
   typical setup worst difference   0.06 ps at ahb_haddr[4] (hclk), tolerance 0.5 ps
   typical hold  worst difference   0.01 ps at up_rx_data[92] (clk), tolerance 0.5 ps
   typical late  worst difference   0.87 ps at scan_out[138] (clk), tolerance 2.0 ps
   typical early worst difference  -0.53 ps at scan_out[208] (clk), tolerance 2.0 ps
   view timing typical: PASS
   fast setup worst difference   0.03 ps at ahb_haddr[5] (hclk), tolerance 0.5 ps
   fast hold  worst difference   0.01 ps at dn_rx_data[54] (clk), tolerance 0.5 ps
   fast late  worst difference   0.70 ps at scan_out[217] (clk), tolerance 2.0 ps
   fast early worst difference  -0.42 ps at prec_out_data[76] (clk), tolerance 2.0 ps
   view timing fast: PASS
   abstract check epc_tile: PASS
   abstract check epc_top: PASS

The nine ports without an arc are those that the integration notes list
(section Hand-off views): ``ahb_hburst``, ``ahb_hprot`` and bit 0 of
``ahb_htrans``, which the register port does not read, and
``test_mode``, which the functional constraints hold at 0. Flat timing
has no arc at them either, so the check finds them on both sides.

Sign-off
--------

Each run had its own ``--out`` folder. The clone has no lock folder
beside it, so the lock check was not applicable there; ``signoff lock``
in the working checkout passed (``LOCK PASS``, 0 of 2 locked files
missing or changed).

================================  ===========================  ================================  ==========================================
Run                               Layout                       Command                           Verdict
================================  ===========================  ================================  ==========================================
tile, normal, with ``--record``   tile of d57d2a4 (released)   ``-j 5 --record``, 57 min         SIGNOFF PASS, 26 passed
tile, release                     the same                     ``-j 4 --release``, 70 min        SIGNOFF FAIL, mutants alone
top, record, first                top of d57d2a4               ``--only`` the figures' checks,   stopped after the electrical check failed
                                                               ``-j 9 --record``                 (port buffer, above)
top, record                       top of 761db32 (released)    ``--only`` the figures' checks,   SIGNOFF PARTIAL, 13 passed
                                                               ``-j 10 --record``, 59 min
top, release                      the same                     ``-j 13 --release``, 127 min      SIGNOFF FAIL, levels alone
top, DRC with ``--seed 2``        top of d57d2a4               ``--only drc --seed 2 -j 6``      stopped after about 80 windows, see below
================================  ===========================  ================================  ==========================================

The tile's runs::

   SIGNOFF PASS epc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL epc_tile (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The release run fails the mutants check alone: the design's own bench,
the top-level testbench, catches 25 of the 30 mutants of the main draw,
under the bar of 26 (85%), and 17 of the 20 of control logic::

   FAIL  mutants      1 of 2 items passed, 4209 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors are 8, 15, 17, 20 and 21, as in run ``mutants-tile-3``,
and each has a proof in ``tests/mutants/`` that no input at the node's
ports can show it (``doc/verification.rst``). In the normal run the
tile's own bench, which a release does not count, catches 15 and 17 as
well. Both tile runs wrote or compared the figures below; the release
run's record check passed (16 of 16 figures within 2%).

==================  =================  ================
Figure              tile-signoff-2     release-1
                    (previous record)
==================  =================  ================
setup slack         +9.3 ps            +17.9 ps
hold slack          +10.5 ps           +12.4 ps
cell area           5,451.5 um2        5,414.8 um2
power               7.394 mW           7.306 mW
wire length         245,274 um         245,032 um
IR drop             0.15%              0.17%
==================  =================  ================

The top's record run wrote the figures that the release run compared;
against those of top-signoff-2 on the layout before the tile's faster
tree and the scan reorder:

==================  =================  ================
Figure              top-signoff-2      release-1
                    (previous record)
==================  =================  ================
setup slack         +30.6 ps           +55.4 ps
hold slack          +0.9 ps            +8.0 ps
top's cell area     14,800.1 um2       13,300.7 um2
power, with tiles   198.04 mW          196.19 mW
wire length         2,232,390 um       2,232,145 um
==================  =================  ================

The top's run times the tiles by their Liberty views, one per corner,
each written in a session of its own; flat timing of both levels is the
project's own check above (fast corner hold +6.8 ps).

The top's release run::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 81 s
   PASS  structure    7 of 7 items passed, 120 s
   PASS  bench        16 of 16 items passed, 185 s
   PASS  design       14 of 14 items passed, 248 s
   PASS  placement    4 of 4 items passed, 262 s
   PASS  crossings    7 of 7 items passed, 322 s
   PASS  grid         7 of 7 items passed, 363 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  coverage     3 of 3 items passed, 400 s
   PASS  gatesim      24 of 24 items passed, 1068 s
   PASS  parasitics   3 of 3 items passed, 1423 s
   PASS  electrical   13 of 13 items passed, 1423 s
   PASS  slack        36 of 36 items passed, 1457 s
   PASS  corners      11 of 11 items passed, 1463 s
   PASS  mutants      2 of 2 items passed, 1523 s
   PASS  power        4 of 4 items passed, 1789 s
   PASS  macros       19 of 19 items passed, 1795 s
   PASS  rtl          7 of 7 items passed, 1814 s
   PASS  lvs          7 of 7 items passed, 2612 s
   PASS  ir           2 of 2 items passed, 3141 s
   PASS  exceptions   3 of 3 items passed, 3719 s
   PASS  constrained  19 of 19 items passed, 3721 s
   PASS  clocks       16 of 16 items passed, 3722 s
   PASS  sdc          21 of 21 items passed, 3732 s
   PASS  routing      6 of 6 items passed, 4684 s
   PASS  drc          3 of 3 items passed, 7590 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail epc_tile: /var/cache/parakeet-epc/rel_build/signoff/epc_tile_release/report.json says FAIL
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_tail_cycles=10698 bench_relay_cycles=790 synth_cells=52943 die_area_um2=2.6659e+05 core_area_um2=2.6532e+05 cell_area_um2=13301 wire_length_um=2.2321e+06 power_mw=196.19 period_ns=1.0172 setup_slack_ns=0.05541 hold_slack_ns=0.007976 timed_endpoints=83655 exceptions=14 excepted_endpoints=596 max_delays_ns=11.017
   SIGNOFF FAIL epc_top (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

Every check of the top passed but ``levels``, which asks that each
hardened block inside has passed a whole run at its own level. It read
the tile's latest run, the release run above, which fails on the tile's
mutants. So both release verdicts come from one cause, the tile's 25 of
30 mutants by the top-level testbench alone. No normal run of the whole
top was made: its checks are those of the release run, and all passed
there but ``levels``. A normal run of ``levels`` alone
(``--only levels``, 40 s) then read the same release report of the tile
and failed in the same way, so the check reads the tile's latest run
whatever the mode: after the tile's normal run, which passed, it would
have read that one. The tile's normal run was not repeated to show it.

The release run took 127 minutes on 13 cores. DRC ended last, at 7,590
s, and judged the 546 windows of the command's default draw, as in
top-signoff-2. The static drop is 1.71% (12.0 mV) against the top's
share of 2%, and the tile's 0.17%, 1.88% for both levels.

The DRC run with another draw
-----------------------------

``signoff run signoff/epc_top.toml --only drc --seed 2 -j 6`` started on
the layout of d57d2a4 beside the tile's record run. Cutting the die into
windows took 27 minutes; it then judged about 2.4 windows a minute
beside the other runs. A memory guard, a loop outside the project that
stopped this run if free memory fell under 4 GB, stopped it after about
80 windows, when the top's record run and the tile's release run took
the memory. The run has no verdict, and nothing is concluded from the
windows that it judged. At about 10 windows a minute on the whole
machine, a complete run needs about two hours, which the release runs
took in this session.
