signoff-7: release 1.3, the strip's two mends, signed off at both levels
=========================================================================

A fresh clone of commit 28e8f8b, with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11`` to
its end: the build of both levels, the normal sign-off run of each, which
wrote its figures into the clone's ``runs/signoff.csv``, and the
project's own checks. The release runs followed in the same clone, the
tile's first and then the top's, and compared their figures with that
file. Then ``make views views-check`` ran. Commit 28e8f8b holds the
sign-off inputs of release 1.3: the passed-by rule and the role copies of
the strip (design review R34 and R35), the second ECO's hold buffers at
a tile's pin, the clock check at both corners and the bump table of the
present die. The clone stands beside the lock folder, so the lock check
ran and passed in every run.

Build
-----

``make signoff`` took 88 minutes on 11 sign-off cores and exited 0. The
build gave the layouts of ``top-route-4`` byte for byte (first 16 hex
digits of the SHA-256):

==============================  ==================  ==================
File                            release 1.2         release 1.3
==============================  ==================  ==================
tile ``final.def``              ef2325b7a01d2b6c    ef2325b7a01d2b6c
tile ``final.v``                9c9171eebc95cdb1    9c9171eebc95cdb1
tile ``epc_tile.lef``           fd7078b28350b6b9    fd7078b28350b6b9
top ``eco_route.def``           f384c8415d9a9e8b    8c5361148cbb2393
top ``eco_route.v``             35cdbfd3053afcfb    489a989927a420eb
==============================  ==================  ==================

Sign-off
--------

================  =============================================  ==========  ============================
Run               Command                                        Time        Verdict
================  =============================================  ==========  ============================
tile, normal      ``make signoff SIGNOFF_FLAGS=--record``        11 min      **SIGNOFF PASS**, 27 passed
top, normal       ``make signoff SIGNOFF_FLAGS=--record``        57 min      **SIGNOFF PASS**, 29 passed
tile, release     ``-j 14 --release``                            9 min       **SIGNOFF PASS**, 28 passed
top, release      ``-j 14 --release``                            43 min      **SIGNOFF PASS**, 30 passed
================  =============================================  ==========  ============================

The verdict lines (excerpts in ``runs/reports/``, the files ending
``_7``)::

   SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS epc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS epc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS epc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record runs were needed because the top's figures moved by more than
the record check's 2% (cell area, wire length, the synthesized count).
The release runs, without ``--record``, then compared 14 figures of the
tile and 17 of the top with the recorded file and passed.

Before and after
----------------

Release 1.2 is run ``signoff-6``; release 1.3 is this run.

=================================================  =====================  =====================
Figure                                             Release 1.2            Release 1.3
=================================================  =====================  =====================
standard-cell power at full load (``make power``)  124.333 mW             123.777 mW
partial load                                       9.049 mW, 7.28%        8.983 mW, 7.26%
idle                                               5.665 mW, 4.56%        5.640 mW, 4.56%
tiles / top at full load                           113.920 / 10.412 mW    113.920 / 9.857 mW
tile power in sign-off (tile workload)             7.086 mW               7.086 mW
top power in sign-off (tiles counted)              193.41 mW              192.86 mW
tile setup / hold, sign-off, worst corner          +15.0 / +10.5 ps       +15.0 / +10.5 ps
top setup / hold, sign-off, worst corner           +47.6 / +10.4 ps       +75.6 / +7.7 ps
flat timing, slow: setup / hold                    +14.2 / +31.9 ps       +14.2 / +27.7 ps
flat timing, fast: setup / hold                    +284.8 / +5.5 ps       +288.6 / +7.4 ps
insertion delay, late (limit 595 ps)               560.1 ps               532.5 ps
skew (limit 100 ps)                                81.8 ps                87.3 ps
port registers from their mean (limit 50 ps)       27.5 ps                16.9 ps
SLVT share, tile / top / all (limit 25%)           2.1 / 9.3 / 3.2%       2.1 / 7.0 / 2.8%
gated flops, tile / top / all (at least 92%)       99.9 / 96.7 / 99.4%    99.9 / 96.6 / 99.4%
IR drop, tile / top VDD / top VSS                  0.23 / 1.73 / 1.34%    0.23 / 1.72 / 1.36%
``tail_cycles`` / ``relay_cycles``                 10,698 / 790           10,698 / 790
top cells, synthesized                             52,943                 54,396
top scan flops, longest chain (limit 550)          17,125, 544            17,189, 546
tile mutants, all / control (tile bench)           29 of 30 / 18 of 20    29 of 30 / 18 of 20
top mutants, all / control (top bench)             30 of 30 / 18 of 20    30 of 30 / 18 of 20
coverage, top: lines, branches                     95.87, 94.75%          95.94, 94.80%
top ``rtl`` compare points on random cycles        106 of 58,588          104 of 58,780
top cell area, sign-off                            14,126.7 um2           13,300.0 um2
top hold buffers / repeaters (``make power``)      4,917 / 37,556         3,767 / 25,354
=================================================  =====================  =====================

The top's repeaters fell back near release 1.1's count (24,660). Its
global-route repair began at -35.1 ps on 24 endpoints, where that of
release 1.2 began at -116.5 ps on the gather paths from the tiles, and
met them by resizing alone, with no new buffer (release 1.2 added
12,475). Why the new placement of the top starts so much nearer was not
examined. The tile is unchanged, and so are its figures.

The own checks of ``make signoff`` passed: scan shift of both levels (12
and 224 chains, the longest 546 flops), the four-state check of the top
on RTL and netlists, flat timing of both modes at both corners, the clock
check at both corners, the share check, and ``make power`` with its
breakdown. ``make views views-check`` passed in 44 s: each SDC read back
alone, the merged GDS, the top's views against flat timing at every port
and corner within the tolerances (worst 1.32 ps of clock-to-output at the
slow corner, against 2 ps; 0.04 ps of setup and 0.01 ps of hold, against
0.5 ps), and both abstracts.

Mutants of the top
------------------

The top's draw of control mutants changed with the new lines of
``epc_strip_control.v``. Two survive the locked top-level testbench:

* 101, ``product_load`` stuck at 1 in the CORDIC, proven unobservable by
  ``tests/mutants/product_load.py`` as before.
* 105, new: ``has_upstream`` stuck at 1 in the upstream abort of a
  mismatch. A mismatch needs a held Gram message, which only a node with
  an upstream link takes, so the term matters only when the role changes
  while a message waits. The strip bench's new scenario "middle turned
  head, then a waiting Gram message mismatches" catches it (1 beat sent
  upstream by a head with the mutant applied); sign-off's draw still
  counts it, since it runs the top-level testbench alone.

What stayed open
----------------

* Full-load power is 5.0% below release 1.1's 130.341 mW, where 10% was
  asked (``power_recovery`` in ``signoff/pending``).
* The outline of release 1.1 was not kept (``outline``), as in release
  1.2.
