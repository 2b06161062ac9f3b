signoff-4: ``make signoff`` from a clean checkout, and both release runs
========================================================================

A fresh clone of commit 41907ff, with ``build/`` linked to an empty
folder, ran ``make signoff`` to its end: the build of both levels, the
normal sign-off run of each, and the project's own checks. The release
runs of both levels followed in the same clone, each with its own
``--out``, one run at a time and nothing else on the machine. Commit
41907ff has the sign-off inputs of release 1.0 (commit 761db32): the
commits between them change documents, run records and
``runs/signoff.csv``, whose figures the runs compare.

Build
-----

``make signoff`` took 75 minutes 28 seconds and exited 0. Its build step,
``make tile top-eco-route`` (synthesis, layout and views of the tile at 4
to 8 threads, then the top to its second ECO round), took 9 minutes 30
seconds, against 25 minutes 45 seconds and 29 minutes 39 seconds in
release-1; the cause of the difference was not examined. It gave the
released layouts byte for byte; the first 16 hex digits of the SHA-256 of each file are those of ``runs/release-1.rst``:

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

Sign-off
--------

The clone has no lock folder beside it, so the lock check was not
applicable there; ``signoff lock`` in the working checkout passed
(``LOCK PASS``, 0 of 2 locked files missing or changed).

================  =====================================  ==========  =============================================
Run               Command                                Time        Verdict
================  =====================================  ==========  =============================================
tile, normal      ``make signoff`` (``-j 14``)           13 min      **SIGNOFF PASS**, 27 passed
top, normal       ``make signoff`` (``-j 14``)           44 min      **SIGNOFF PASS**, 29 passed
tile, release     ``-j 14 --release``                    14 min      SIGNOFF FAIL on ``mutants`` alone
top, release      ``-j 14 --release``                    43 min      SIGNOFF FAIL on ``levels`` alone
================  =====================================  ==========  =============================================

The verdict lines (excerpts in ``runs/reports/``, files ending ``_4``)::

   SIGNOFF PASS epc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS epc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL epc_tile (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL epc_top (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

Both normal runs passed every check that applies, the record check among
them: the tile's 16 figures and the top's 17 agree with
``runs/signoff.csv`` within its 2%, and the figures are those of
release-1 (tile setup +17.9 ps, hold +12.4 ps; top setup +55.4 ps, hold
+8.0 ps at FF, the tiles timed by their views). The top's ``levels``
check read the tile's normal run, which passed, and passed with it. The
top's DRC judged the 546 windows of the default draw and left out
388,664 markers in 14 rules that the kit's own blocks break too; with
run ``signoff-3``'s draw of ``--seed 2`` on the same layout, DRC has now
passed on two draws of 546 windows each.

The tile's release run fails the mutants check alone, as in release-1:
the top-level testbench, the one bench that a release counts, catches 25
of the 30 mutants of the main draw, under the bar of 26, and 17 of the
20 of control logic::

   FAIL  mutants      1 of 2 items passed, 532 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors of the main draw are 8, 15, 17, 20 and 21, each with a
proof in ``tests/mutants/`` that no input at the node's ports can show
it (``doc/verification.rst``); those of the control draw are 100, 106
and 108.

The top's release run passed every check but ``levels``, its mutants
among them (30 of 30 and 19 of 20 by the top-level testbench, the one
survivor being ``product_load``, which ``tests/mutants/product_load.py``
proves unobservable). ``levels`` read the tile's latest run, the release
run above, and failed with it::

   FAIL  levels       0 of 1 items passed, 0 s
           fail epc_tile: .../signoff/epc_tile_release/report.json says FAIL

So both release verdicts have one cause, the tile's 25 of 30 mutants by
the top-level testbench, as in release-1. Both release runs compared
their figures with ``runs/signoff.csv`` and passed the record check.

The project's own checks
------------------------

``make signoff`` ran them last (``make -k tile-scan top-scan top-xcheck
top-xcheck-netlist flat-timing clock-check share-check power`` with the
final tile netlist and the top's routed database), in 8 minutes 30
seconds. Every check passed, with the figures of release-1::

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

Standard-cell power, at TT with the extracted parasitics: idle 5.917 mW,
partial load 9.769 mW and full load 130.341 mW, so idle is 4.54% and
partial load 7.49% of full load (limits 15% and 30%); the SRAMs' 25.0 to
25.6 mW are estimates from typical views and apart from these figures.

Hand-off views
--------------

``make views`` (40 seconds; the timing views of each corner were written
by the build, each in a session of its own) and then ``make views-check``
(5 seconds) in the same clone, after the release runs. Both exited 0 and
gave the figures of release-1: each SDC read back alone on its level's
netlist and parasitics passed, the merged GDS passed its merge check, and
the top's Liberty view matched the top's own timing at every port with
an arc::

   slow setup worst difference   0.03 ps at ahb_haddr[3] (hclk), tolerance 0.5 ps
   slow late  worst difference   1.54 ps at scan_out[38] (clk), tolerance 2.0 ps
   view timing slow: PASS
   view timing typical: PASS
   view timing fast: PASS
   abstract check epc_tile: PASS
   abstract check epc_top: PASS

The nine ports without an arc are those of release-1 (``test_mode``,
``ahb_hburst``, ``ahb_hprot`` and bit 0 of ``ahb_htrans``).

More DRC draws
--------------

Two more DRC runs of the top, each alone on the machine after the views,
drew other windows of the released layout with ``--seed 3`` and
``--seed 4`` (``signoff run signoff/epc_top.toml --only drc --seed N -j
14``, each with its own ``--out``). Both passed
(``runs/reports/epc_top_drc_seed3.txt`` and ``_seed4.txt``):

=========================  ==========  ==========  ===============================
Draw                       Windows     Time        Markers left out (stock rules)
=========================  ==========  ==========  ===============================
default (normal run)       546         in the run  388,664 in 14 rules
``--seed 2`` (signoff-3)   546         121 min     386,159 in 14 rules
``--seed 3``               546         35 min      385,558 in 14 rules
``--seed 4``               546         36 min      391,781 in 14 rules
=========================  ==========  ==========  ===============================

So four draws of 546 of the die's 2,728 windows have passed, at most
2,184 windows. The draws may share windows, and how many they share was
not computed, so the number of distinct windows judged is not known.

What was not run
----------------

CI (``bash .ci/run``) ran after these runs on a fresh clone of fd923be,
which adds this record to 41907ff, and passed (ci-7, ``runs/ci-1.rst``).
The chain bench
(``tests/chain/run.sh``) and the mutant proofs in ``tests/mutants/`` are
outside ``make signoff`` and were not run again.
