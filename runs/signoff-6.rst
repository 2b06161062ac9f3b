signoff-6: release 1.2, power recovery, signed off at both levels
=================================================================

A fresh clone of commit 994a8bc, with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` to its end: the build
of both levels, the normal sign-off run of each, which wrote its figures
into the clone's ``runs/signoff.csv``, and the project's own checks. The
release runs followed in the same clone, the tile's first and then the
top's, and compared their figures with that file. Then ``make views
views-check`` ran. Nothing else ran on the machine. Commit 994a8bc holds
the sign-off inputs of release 1.2: the MAC stage gates (``power-2``), the
tile layout priced by its workload (``power-4``) and the top ECO's port
hold margin of 25 ps. The renewed ``runs/signoff.csv`` is committed after
it.

The record runs were needed because release 1.2 moves the main figures
(power, cells, wire length) by more than the record check's 2%. The
release runs, without ``--record``, then passed that check against the
figures of the normal runs.

Build
-----

``make signoff`` took 75 minutes and exited 0. The build of both levels
took 10 minutes and gave the layouts of the working checkout byte for
byte (first 16 hex digits of the SHA-256):

==============================  ==================  ==================
File                            release 1.1         release 1.2
==============================  ==================  ==================
tile ``final.def``              b1978b9fd57d4504    ef2325b7a01d2b6c
tile ``final.v``                bdcfc22e74bb48ac    9c9171eebc95cdb1
tile ``epc_tile.lef``           0b2e1d176f07446a    fd7078b28350b6b9
top ``eco_route.def``           8f5db85c53b522bf    f384c8415d9a9e8b
top ``eco_route.v``             4dc9f610d8c67210    35cdbfd3053afcfb
==============================  ==================  ==================

Sign-off
--------

The clone has no lock folder beside it, so the lock check was not
applicable there. ``signoff lock`` in the working checkout passes.

================  =============================================  ==========  ============================
Run               Command                                        Time        Verdict
================  =============================================  ==========  ============================
tile, normal      ``make signoff SIGNOFF_FLAGS=--record``        9 min       **SIGNOFF PASS**, 26 passed
top, normal       ``make signoff SIGNOFF_FLAGS=--record``        47 min      **SIGNOFF PASS**, 28 passed
tile, release     ``-j 14 --release``                            10 min      **SIGNOFF PASS**, 27 passed
top, release      ``-j 14 --release``                            47 min      **SIGNOFF PASS**, 29 passed
================  =============================================  ==========  ============================

The verdict lines (excerpts in ``runs/reports/``, files ending ``_6``)::

   SIGNOFF PASS epc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS epc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS epc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS epc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

In the normal runs the record check was not applicable (``--record``
writes the figures and compares nothing); in the release runs it
compared them.

Before and after
----------------

Release 1.1 is run ``signoff-5`` with ``make power`` of ``power-1``;
release 1.2 is this run.

=================================================  =====================  =====================
Figure                                             Release 1.1            Release 1.2
=================================================  =====================  =====================
standard-cell power at full load (``make power``)  130.341 mW             124.333 mW (-4.6%)
partial load                                       9.769 mW, 7.49%        9.049 mW, 7.28%
idle                                               5.917 mW, 4.54%        5.665 mW, 4.56%
tiles / top at full load                           120.697 / 9.643 mW     113.920 / 10.412 mW
tile power in sign-off (tile workload)             7.491 mW               7.086 mW
top power in sign-off (tiles counted)              199.14 mW              193.41 mW
tile setup / hold, sign-off, worst corner          +17.9 / +12.4 ps       +15.0 / +10.5 ps
top setup / hold, sign-off, worst corner           +55.4 / +8.0 ps        +47.6 / +10.4 ps
flat timing, slow: setup / hold                    +33.2 / +31.6 ps       +14.2 / +31.9 ps
flat timing, fast: setup / hold                    +296.7 / +6.8 ps       +284.8 / +5.5 ps
insertion delay, late (limit 595 ps)               535.7 ps               560.1 ps
skew (limit 100 ps)                                93.1 ps                81.8 ps
port registers from their mean (limit 50 ps)       18.1 ps                27.5 ps
SLVT share, tile / top / all (limit 25%)           7.6 / 6.7 / 7.5%       2.1 / 9.3 / 3.2%
gated flops, tile / top / all (at least 92%)       99.9 / 96.7 / 99.4%    99.9 / 96.7 / 99.4%
IR drop, tile / top VDD / top VSS                  0.17 / 1.71 / 1.33%    0.23 / 1.73 / 1.34%
``tail_cycles`` / ``relay_cycles``                 10,698 / 790           10,698 / 790
die, top (goal 269,500 um2)                        266,590 um2            267,110 um2
die, tile (goal 9,220 um2)                         9,126.7 um2            9,169.1 um2
scan chains, longest (limit 550)                   544, shift passes      544, shift passes
tile mutants, all / control (tile bench)           29 of 30 / 18 of 20    29 of 30 / 18 of 20
top mutants, all / control (top bench)             30 of 30 / 19 of 20    30 of 30 / 18 of 20
coverage, tile / top: lines, branches              100, 100 / 95.9,       100, 100 / 95.87,
                                                   94.8%                  94.75%
top hold buffers                                   6,231                  4,917
top repeaters                                      24,660                 37,556
top cell area, sign-off                            13,300.7 um2           14,126.7 um2
=================================================  =====================  =====================

The breakdowns of both releases at full load are in ``runs/power-4.rst``
and at idle in ``runs/reports/power_1.txt`` and ``power_6.txt``. The SRAMs'
power stays apart from these figures and is an estimate.

The own checks of ``make signoff`` passed: scan shift of both levels (12
and 224 chains), the four-state check of the top on RTL and netlists,
flat timing of both modes at both corners, the clock check and the share
check, and ``make power`` with its breakdown. ``make views views-check``
passed in 46 s: each SDC read back alone, the top's views against flat
timing at every port and corner within the tolerances (worst 0.69 ps of
clock-to-output at the fast corner, against 2 ps), and both abstracts.
The release runs' record checks compared 14 figures of the tile and 17
of the top with the recorded file and passed.

What stayed open or changed
---------------------------

* Full-load power is 4.6% lower, where 10% was asked: listed as
  ``power_recovery`` in ``signoff/pending``, with the three attempts in
  ``power-2`` to ``power-4``.
* The die grew by one row and three sites of the tile (``outline`` in
  ``signoff/pending``); both die goals hold.
* A new control mutant of the top's draw survives the locked top bench:
  109, bit 3 of ``u_tile_t7.virtual_step`` held at 1 on the adder's input.
  The virtual step counts only the window after a single row pair, which
  t7 (active at 15 and 16 layers alone) never runs, so it is likely
  unobservable there; no proof was run, and no test could be added, since
  the benches are locked for this release. The tile's own draw did not
  pick it.
* The top's ``rtl`` check rests 106 of its 58,588 compare points on
  20,000 random cycles (105 in release 1.1): see the README's weaknesses.
