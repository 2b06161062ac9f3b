signoff-8: release 1.4, the strip's third mend, signed off at both levels
==========================================================================

Release 1.4 mends the passed-by window and the staging of a Gram message
while CTRL.enable is low (design review R36 and R37, commit 3a1a78b).
All runs below used one fresh clone beside the lock folder, with
``build/`` linked to an empty folder, so the lock check ran and passed in
every run. The sign-off inputs of the release are those of commit
b73444f, which adds the second ECO round's repeater placement and slew
pass to 3a1a78b.

Sequence
--------

=====  =========================================================  ==========  ==============================
Step   Command                                                    Time        Verdict
=====  =========================================================  ==========  ==============================
1      ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11``   stopped     tile **SIGNOFF PASS**, 27
       on 3a1a78b                                                             passed; top failed
                                                                              electrical, stopped in DRC
2      tile ``--release`` on that build                           8 min       **SIGNOFF PASS**, 28 passed
3      pull of b73444f, ``make tile top-eco-route``               15 min      both levels rebuilt
4      top ``--record``                                           56 min      FAIL levels, 28 passed
5      the own checks of ``make signoff``                         9 min       pass
6      tile ``--record``                                          11 min      **SIGNOFF PASS**, 27 passed
7      top ``--record``                                           51 min      **SIGNOFF PASS**, 29 passed
8      tile ``--release``, on 4 cores beside step 9               19 min      **SIGNOFF PASS**, 28 passed
9      top ``--release``                                          60 min      **SIGNOFF PASS**, 30 passed
10     ``make views views-check``                                 under 1 min pass
=====  =========================================================  ==========  ==============================

Step 1 built both levels and signed the tile off. The top's electrical
check failed on the slew of two repeaters of the second ECO round
(``runs/top-route-5.rst``)::

   FAIL  electrical   9 of 13 items passed, 522 s
           fail slew/func/SS: 2 pins over; worst eco_rep757939/A 0.3883 ns (at most 0.32), eco_rep857940/A 0.3855 ns (at most 0.32)

The run was stopped during the top's DRC, and the round was mended in
b73444f. In step 3 the tile was synthesized again, because the stages'
stamps hold make's command-line variables and step 1 had built it under
those of ``make signoff``. Its ``final.def``, ``final.v`` and
``epc_tile.lef`` came out byte for byte (ef2325b7a01d2b6c,
9c9171eebc95cdb1 and fd7078b28350b6b9, as in release 1.3), but its GDS
was written anew, and no tile run had judged the new file, so step 4
failed the top's level check::

   FAIL  levels       0 of 1 items passed, 0 s
           fail epc_tile: no run of its own has judged this GDS; see 'signoff help levels'

Without a judged tile, that run also counted no tile power (80.212 mW in
place of about 193). Step 6 signed the rebuilt tile off, and step 7
repeated the top's run, whose figures replace those of step 4 in the
clone's ``runs/signoff.csv``. Every other group of step 4 passed, with
the figures of step 7.

Verdicts
--------

The verdict lines of steps 6 to 9 (excerpts in ``runs/reports/``, the
files ending ``_8``)::

   SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS epc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS epc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS epc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs, without ``--record``, compared 14 figures of the tile
and 17 of the top with the file that steps 6 and 7 wrote, and passed.
Step 2's tile release run also passed, on the tile's GDS before the
rebuild; step 8 repeated it on the rebuilt one. ``make views
views-check`` passed: each SDC read back alone, the merged GDS, the top's
views against flat timing at every port and corner within the tolerances
(worst 1.16 ps of clock-to-output at the slow corner, against 2 ps; 0.03
ps of setup and 0.01 ps of hold, against 0.5 ps), and both abstracts.

Before and after
----------------

Release 1.3 is run ``signoff-7``; release 1.4 is this run.

=================================================  =====================  =====================
Figure                                             Release 1.3            Release 1.4
=================================================  =====================  =====================
standard-cell power at full load (``make power``)  123.777 mW             124.504 mW
partial load                                       8.983 mW, 7.26%        9.190 mW, 7.38%
idle                                               5.640 mW, 4.56%        5.809 mW, 4.67%
tiles / top at full load                           113.920 / 9.857 mW     113.920 / 10.584 mW
tile power in sign-off (tile workload)             7.086 mW               7.086 mW
top power in sign-off (tiles counted)              192.86 mW              193.59 mW
tile setup / hold, sign-off, worst corner          +15.0 / +10.5 ps       +15.0 / +10.5 ps
top setup / hold, sign-off, worst corner           +75.6 / +7.7 ps        +47.6 / +8.2 ps
flat timing, slow: setup / hold                    +14.2 / +27.7 ps       +14.2 / +23.7 ps
flat timing, fast: setup / hold                    +288.6 / +7.4 ps       +299.2 / +8.1 ps
insertion delay, late (limit 595 ps)               532.5 ps               526.0 ps
skew (limit 100 ps)                                87.3 ps                93.3 ps
port registers from their mean (limit 50 ps)       16.9 ps                18.4 ps
SLVT share, tile / top / all (limit 25%)           2.1 / 7.0 / 2.8%       2.1 / 11.2 / 3.5%
gated flops, tile / top / all (at least 92%)       99.9 / 96.6 / 99.4%    99.9 / 96.6 / 99.4%
IR drop, tile / top VDD / top VSS                  0.23 / 1.72 / 1.36%    0.23 / 1.73 / 1.36%
``tail_cycles`` / ``relay_cycles``                 10,698 / 790           10,698 / 790
top cells, synthesized                             54,396                 54,142
top scan flops, longest chain (limit 550)          17,189, 546            17,190, 546
top mutants, all / control (top bench)             30 of 30 / 18 of 20    30 of 30 / 18 of 20
top ``rtl`` compare points on random cycles        104 of 58,780          104 of 58,783
top cell area, sign-off                            13,300.0 um2           14,315 um2
top hold buffers / repeaters (``make power``)      3,767 / 25,354         4,628 / 39,053
=================================================  =====================  =====================

The top's repair at global route added 12,670 buffers on this placement
(none in release 1.3's), for six endpoints that started at -18.3 ps, so
its cell area, repeaters, SLVT share and own power rose. Why this
placement starts where it does was not examined. The tile is unchanged,
and so are its figures.

The own checks passed in step 5: scan shift of both levels (12 and 224
chains, the longest 546 flops), the four-state check of the top on RTL
and netlists, flat timing of both modes at both corners, the clock check
at both corners, the share check, and ``make power`` with its breakdown.

Mutants of the top
------------------

The draw is that of release 1.3. Two control mutants survive the locked
top-level testbench: 101, ``product_load`` stuck at 1 in the CORDIC,
proven unobservable by ``tests/mutants/product_load.py``, and 105,
``has_upstream`` (the net ``gram_allowed``) stuck at 1 in the upstream
abort of a mismatch, which the strip bench catches.

What stayed open
----------------

* Full-load power is 4.5% below release 1.1's 130.341 mW, where 10% was
  asked (``power_recovery`` in ``signoff/pending``).
* The outline of release 1.1 was not kept (``outline``).
* DRC judged the default draw of 546 of the top's 2,728 windows.
