signoff-5: release 1.1, ``make signoff`` and both release runs
==============================================================

A fresh clone of commit fe1ab4d, with ``build/`` linked to an empty
folder, ran ``make signoff`` to its end: the build of both levels, the
normal sign-off run of each, and the project's own checks. The release
runs followed in the same clone, the tile's first and then the top's,
whose ``levels`` check reads the tile's latest run, each with its own
``--out``, and then ``make views views-check``. Nothing else ran on the
machine. Commit fe1ab4d has the sign-off inputs of release 1.1: the RTL
and layout scripts of release 1.0, the tile's own testbench as the bench
of the tile level (run ``tile-bench-1``), and ``runs/signoff.csv``
renewed for the tile's new power figure. ``make signoff`` ran without
``--record``, so both normal runs compared their figures with that file.

Build
-----

``make signoff`` took 79 minutes 28 seconds and exited 0. Its build step
(``make tile top-eco-route``) took about 9 minutes and gave the released
layouts byte for byte; the first 16 hex digits of the SHA-256 of each
file are those of ``runs/release-1.rst``:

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

================  =====================================  ==========  ============================
Run               Command                                Time        Verdict
================  =====================================  ==========  ============================
tile, normal      ``make signoff`` (``-j 14``)           8 min       **SIGNOFF PASS**, 27 passed
top, normal       ``make signoff`` (``-j 14``)           52 min      **SIGNOFF PASS**, 29 passed
tile, release     ``-j 14 --release``                    10 min      **SIGNOFF PASS**, 27 passed
top, release      ``-j 14 --release``                    44 min      **SIGNOFF PASS**, 29 passed
================  =====================================  ==========  ============================

The verdict lines (excerpts in ``runs/reports/``, files ending ``_5``)::

   SIGNOFF PASS epc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS epc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS epc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS epc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both normal runs passed every check that applies, the record check among
them: the tile's 14 figures and the top's 17 agree with
``runs/signoff.csv`` within its 2%. Timing, area and wire length are
those of release-1 (tile setup +17.9 ps, hold +12.4 ps; top setup +55.4
ps, hold +8.0 ps at FF, the tiles timed by their views). The tile's
bench, coverage, gate-level and mutant checks ran the tile testbench::

   PASS  bench        14 of 14 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 87 s
   PASS  power        3 of 3 items passed, 259 s
   PASS  mutants      2 of 2 items passed, 305 s
           note: survivor 21 (all): rtl/tile/epc_tile.v:147: '~rst_n' inverted in '~rst_n | reset', in the logic of ring_in_gate.enable
           note: survivor 106 (control): rtl/tile/epc_tile.v:1405: op_hot[1] stuck at 1 in 'active_q | op_hot[OP_CONFIG]', in the logic of busy_operation
           note: survivor 108 (control): rtl/tile/epc_tile.v:197: work_arriving stuck at 1

with 100% of lines and branches, 29 of 30 and 18 of 20 mutants, and a
power of 7.491 mW from its workload run. The top's power check counted
each tile with that figure (199.14 mW), and its ``levels`` check read
the tile's passing normal run.

The tile's release run, which counts the design's own bench alone, is
now judged by the same tile testbench and passes with the same figures:
29 of 30 (bar 26) and 18 of 20 (bar 14).

The top's release run passed every check, its mutants among them (30 of
30 and 19 of 20 by the top-level testbench, the survivor being
``product_load``, which ``tests/mutants/product_load.py`` proves
unobservable), and ``levels`` read the tile's release run, which
passed::

   PASS  levels       1 of 1 items passed, 0 s

Its DRC judged the default draw of 546 windows again. Both release runs
compared their figures with ``runs/signoff.csv`` and passed the record
check. Release 1.0 failed both release runs on the tile's mutants by the
top-level testbench (25 of 30, signoff-4); with the tile testbench as the
tile level's bench both pass.

The project's own checks
------------------------

``make signoff`` ran them last, in about 10 minutes. Every check passed,
with the figures of release-1 and signoff-4::

   scan shift of epc_tile: PASS             12 chains, longest 464
   scan shift of epc_top: PASS              224 chains, longest 544
   four-state check of epc_top: PASS        (RTL and netlists)
   flat timing slow func: PASS              setup +33.2 ps, hold +31.6 ps
   flat timing slow shift: PASS             setup +7,001.6 ps, hold +31.6 ps
   flat timing fast func: PASS              setup +296.7 ps, hold +6.8 ps
   flat timing fast shift: PASS             setup +7,430.3 ps, hold +6.8 ps
   insertion delay 535.7 ps late at u_sequencer.u_cordic.input_re[0]$_DFFE_PP_/CLK, at most 595.0 ps
   skew 93.1 ps over 105852 sinks, at most 100.0 ps
   port registers: 837, mean 479.8 ps, 461.7 to 496.0 ps, 18.1 ps from the mean, at most 50.0 ps
   clock check slow: PASS
   share check epc_tile: PASS
   share check epc_top: PASS
   idle/full       4.54%  limit 15%  PASS
   partial/full    7.49%  limit 30%  PASS
   POWER PASS

``make power`` gave 5.917, 9.769 and 130.341 mW of standard-cell power at
idle, partial and full load, from the top-level testbench as before.

Hand-off views
--------------

``make views views-check`` took 39 seconds after the release runs and
exited 0. Each SDC read back alone on its level's netlist and parasitics
gave the slack of the mode's own constraints (top, func: setup +47.9 ps
and hold +31.6 ps both ways), the merged GDS passed its merge check with
16 placements of the tile, the top's Liberty view matched the top's own
timing at every port with an arc in all three corners (fast: setup 0.03
ps, hold 0.01 ps and clock-to-output 0.70 ps apart at worst, within 0.5
and 2 ps), and both abstracts passed their check.

What was not run
----------------

The top's DRC judged its default draw of 546 of 2,728 windows; the draws
with other seeds were not run again on these unchanged layouts. The
chain bench (``tests/chain/run.sh``) and the proofs in ``tests/mutants/``
are outside ``make signoff``; ``ring_input.py`` was run for run
tile-bench-1, the others not again. CI failed once after this run on a
unit test's choice of cases (ci-8) and then passed (ci-9,
``runs/ci-1.rst``).
