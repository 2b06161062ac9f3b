signoff-9: release 1.5, the strip's order by arrival, signed off at both levels
================================================================================

Release 1.5 orders the passed-by window and the head's own subbands by
the arrival of their rows in place of their numbers (design review R38,
commits 2ebb691 and 94bfed6), and gives long nets of the top's second
ECO round two strong repeaters (8d10ea9, ``runs/top-route-7.rst``). All
runs below used one fresh clone of 8d10ea9 beside the lock folder, with
``build/`` linked to an empty folder, so the lock check ran and passed in
every run.

Sequence
--------

=====  =========================================================  ==========  ==============================
Step   Command                                                    Time        Verdict
=====  =========================================================  ==========  ==============================
1      ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11``   98 min      tile **SIGNOFF PASS**, 27
                                                                              passed; top **SIGNOFF
                                                                              PASS**, 29 passed; own
                                                                              checks pass
2      tile ``--release``, on 4 cores beside step 1               18 min      **SIGNOFF PASS**, 28 passed
3      top ``--release``                                          63 min      **SIGNOFF PASS**, 30 passed
4      ``make views views-check``, beside step 3                  1 min       pass
=====  =========================================================  ==========  ==============================

Step 1 built both levels from synthesis. The tile came out byte for
byte as in release 1.3 (``final.def`` ef2325b7a01d2b6c), and the top as
in ``top-route-7`` (``eco_route.def`` 8787caf95709c01e). The release runs
used the GDS that step 1 built and judged, so no level was rebuilt
between the runs.

Verdicts
--------

The verdict lines (excerpts in ``runs/reports/``, the files ending
``_9``)::

   SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS epc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS epc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS epc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs, without ``--record``, compared the figures of each
level with the file that step 1 wrote. ``make views views-check``, with
the make variables of step 1 so that no stage was redone, passed: each
SDC read back alone, the merged GDS, the top's views against flat timing
at every port and corner within the tolerances (worst 1.51 ps of
clock-to-output at the slow corner, against 2 ps; 0.07 ps of setup and
0.01 ps of hold, against 0.5 ps), and both abstracts.

Before and after
----------------

Release 1.4 is run ``signoff-8``; release 1.5 is this run.

=================================================  =====================  =====================
Figure                                             Release 1.4            Release 1.5
=================================================  =====================  =====================
standard-cell power at full load (``make power``)  124.504 mW             124.153 mW
partial load                                       9.190 mW, 7.38%        9.214 mW, 7.42%
idle                                               5.809 mW, 4.67%        5.794 mW, 4.67%
tiles / top at full load                           113.920 / 10.584 mW    113.920 / 10.233 mW
tile power in sign-off (tile workload)             7.086 mW               7.086 mW
top power in sign-off (tiles counted)              193.59 mW              193.26 mW
tile setup / hold, sign-off, worst corner          +15.0 / +10.5 ps       +15.0 / +10.5 ps
top setup / hold, sign-off, worst corner           +47.6 / +8.2 ps        +58.8 / +5.7 ps
flat timing, slow: setup / hold                    +14.2 / +23.7 ps       +14.2 / +28.5 ps
flat timing, fast: setup / hold                    +299.2 / +8.1 ps       +268.4 / +5.5 ps
insertion delay, late (limit 595 ps)               526.0 ps               538.8 ps
skew (limit 100 ps)                                93.3 ps                86.5 ps
port registers from their mean (limit 50 ps)       18.4 ps                21.0 ps
SLVT share, tile / top / all (limit 25%)           2.1 / 11.2 / 3.5%      2.1 / 9.6 / 3.2%
gated flops, tile / top / all (at least 92%)       99.9 / 96.6 / 99.4%    99.9 / 96.7 / 99.4%
IR drop, tile / top VDD / top VSS                  0.23 / 1.73 / 1.36%    0.23 / 1.80 / 1.41%
``tail_cycles`` / ``relay_cycles``                 10,698 / 790           10,698 / 790
top cells, synthesized                             54,142                 54,999
top scan flops, longest chain (limit 550)          17,190, 546            17,274, 549
top mutants, all / control (top bench)             30 of 30 / 18 of 20    30 of 30 / 18 of 20
top ``rtl`` compare points on random cycles        104 of 58,783          139 of 59,035
top cell area, sign-off                            14,315 um2             14,341 um2
top hold buffers / repeaters (``make power``)      4,628 / 39,053         6,835 / 27,176
=================================================  =====================  =====================

The figures of ``make power``, flat timing, the clock check and the share
check were taken on the same layout in the working checkout, whose
``eco_route.def`` has the same hash, and the own checks of step 1
repeated them. The ranks of arrival add 857 cells and 84 flops to the
top. On this placement the top has 27,176 repeaters against 39,053 and
a smaller SLVT share, and its own power fell by 0.35 mW; the cause of
the difference between the two placements was not examined. The hold margin at the
fast corner fell to +5.5 ps in flat timing. The tile is unchanged, and
so are its figures.

The own checks passed in step 1: scan shift of both levels (12 and 224
chains, the longest 549 flops), the four-state check of the top on RTL
and netlists, flat timing of both modes at both corners, the clock check
at both corners, the share check, and ``make power`` with its breakdown.
The build took 22 minutes, the tile's run 11 and the top's 64, with the
tile's release run beside it, and the own checks 8.

Mutants and equivalence of the top
----------------------------------

The draw of the top's mutants moved only where the RTL changed: mutant
10 now inverts a bit of the slot table's query mask in the new
comparison by arrival, and the top-level testbench catches it (run
``test=stalls``). The two control survivors are those of release 1.4:
101, ``product_load`` stuck at 1 in the CORDIC, proven unobservable by
``tests/mutants/product_load.py``, and 105, ``has_upstream`` (the net
``gram_allowed``) stuck at 1 in the upstream abort of a mismatch, which
the strip bench catches. The ``rtl`` check now rests 139 of 59,035
compare points on random cycles, 104 before: 34 of the 90 rank bits,
which are loaded from bit counts, join the CORDIC's products and the
slots' counts, whose population counts gained a bit in the same way.
Sign-off's own synthesis counted 54,974 cells for the top, the flow's
54,999.

What stayed open
----------------

* Full-load power is 4.7% below release 1.1's 130.341 mW, where 10% was
  asked (``power_recovery`` in ``signoff/pending``).
* The outline of release 1.1 was not kept (``outline``).
* DRC judged the default draw of the top's windows.
