tile-route-1: the tile through clock tree and routing to GDS
============================================================

The tile of tile-place-2 was taken through the clock tree, global and
detailed routing, fill, the final report and the GDS by ``make tile``,
which also wrote the abstract and the three timing views from the routed
tile. The whole sign-off of the tile was then run once, with
``signoff run signoff/epc_tile.toml``.

The tree runs from ``clk`` through the root clock gate to every register
and inner gate, in RVT buffers, with its skew bounded at 40 ps and clock
wires estimated as M5. Setup and hold were repaired after the tree with
the constraints read again, so that the port budgets count from the
tree's mean arrival, with 10 ps of hold margin. They were repaired once
more on the extracted wires after detailed routing, which took hold at
the slow corner from -5.6 ps to +2.9 ps.

Figures
-------

Timing is at the slow corner (SS) and the fast corner (FF), each in a
session of its own, with 5% derates and the specification's uncertainty.
The tree and the global route are timed on estimated wires, the final
layout on extracted ones.

=========================================  =============  ===============  ===============  ===============
Figure                                     placement      clock tree       global route     final
=========================================  =============  ===============  ===============  ===============
WNS at SS (ps)                             +43.2, ideal   -93.1            -103.2           -90.1
                                           clocks
TNS at SS (ps)                             0              -582             -1,807           -1,571
hold at SS (ps)                            -              +3.1             +1.9             +2.9
WNS at FF (ps)                             -              +51.4            +47.4            +53.4
hold at FF (ps)                            -              +3.3             +1.8             +1.4
clk arrival at SS, least, mean, most (ps)  -              301, 306, 315    317, 327, 343    292, 302, 316
clk arrival at FF, least, mean, most (ps)  -              150, 156, 161    160, 167, 176    149, 154, 161
overflow                                   -              -                5 gcell edges    -
router violations                          -              -                -                0
cells, without taps and fill               32,470         -                -                36,171
utilization                                59.9%          -                -                64.0%
=========================================  =============  ===============  ===============  ===============

The final tile holds 568 clock buffers and 2,806 hold buffers. Most hold
buffers sit on the port inputs and the scan paths.

Global route left 5 gcell edges one track over the router's adjusted
capacity, beside the broadcast pins on the south edge, with free tracks on
each::

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

Detailed routing ended with no violation after seven passes, from 4,206
markers after the first.

Failing paths
-------------

Of 232 endpoints that miss setup at SS, three are the enables of the
clock gates in front of the input port registers, and the rest are port
paths::

   pair_in_gate.u_icg/ENA    -90.1 ps   from pair_in_valid
   bcast_gate.u_icg/ENA      -75.8 ps   from rst_n
   ring_in_gate.u_icg/ENA    -74.1 ps   from ring_in_valid
   ring_out_data[68]         -24.8 ps   from ring_out_data_q[68]
   pair_data_q[5]/D          -24.8 ps   from pair_in_data[5]

The gate enables are set by the RTL and the port budget, not by the
layout. The enable of ``pair_in_gate`` follows ``pair_in_valid`` through
two gates and must meet the setup time of the ICG (70 ps at SS) at the
gate's own clock pin. The registers behind the gate are clocked about
105 ps after that pin, through the gate, a trunk buffer and the leaf
buffers, so the tree reaches the gate well ahead of the mean arrival from
which the input delay counts. The 200 ps that the tile keeps of each port
path is gone before the enable logic starts:

=========================================================  ==========
Part of the path at SS                                     ps
=========================================================  ==========
inside the tile, after the uncertainty                     200.0
gate clock ahead of the reference register, with derates   -153.6
port buffer and enable logic                               -65.9
ICG setup                                                  -70.6
slack                                                      -90.1
=========================================================  ==========

In a trial on the built tree, the SLVT cell for each of the three gates
and the trunk buffer behind it taken out gained about 30 ps, and delay
buffers ahead of the gates' clock pins closed the rest. Their registers
then came 70 to 110 ps after the mean arrival, beyond the 51 ps in which
sign-off holds port registers to it. The enables need either a register on the ungated clock in front of them, or a
smaller delay outside on ``bcast_valid``, ``ring_in_valid``,
``pair_in_valid`` and ``rst_n``, as ``scan_en`` already has.

The port data paths miss by up to 25 ps for the same reason on a smaller
scale. The derates on about 300 ps of tree cost 25 to 30 ps of the 200 ps
inside, at setup and at hold alike, and the hold repair then pads the
input paths until setup fails. Placement times these paths on ideal
clocks and puts the port registers of the data bits a median 30 um from
their pins, 225 of the 640 over 40 um. Moving the port registers next
to their pins before detailed placement took the final WNS to -46.9 ps
and the TNS to -545 ps, with 41 endpoints failing, but it left 87 gcell
edges over capacity at global route. The chains had been stitched before
the move, so hundreds of scan links ran back across the tile (455 over
20 um in one variant). The move is therefore not in the flow.

Sign-off
--------

The run ended in ``SIGNOFF FAIL``. Every check of the layout passed:
placement, grid, routing (no router violation), drc, lvs, clocks,
electrical, parasitics, power and ir. These failed::

   FAIL  slack        fail setup/func/SS: -0.090029 ns (at least 0), pair_in_valid to
                      pair_in_gate.u_icg/ENA; 101 of 11142 endpoints miss, by 0.93 ns in all
   FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]]
                      what = "unread_input": pair_in_idx[0], ... pair_in_idx[3]
   FAIL  bench        fail run/test=registers: write of 0x024, size 2 did not get a
                      two-cycle ERROR response
   ERROR coverage     the same run
   FAIL  gatesim      the same run, on the synthesized and the final netlist
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for epc_tile

Only slack rests on the layout. ``pair_in_idx`` is unread by design, and
the register test exercises the top's RTL, which the tile's bench runs
around it. The figures of the run:

==========================================  ==================
Figure                                      Value
==========================================  ==================
setup slack, func, at SS, TT and FF         -90.0, +4.6, +53.2 ps
hold slack, func, at SS, TT and FF          +2.8, +3.5, +1.7 ps
setup slack, shift, at SS                   +7,180 ps
mean clock arrival at SS, TT and FF         300.7, 206.5, 153.7 ps
clock skew, port registers from the mean    21.8 ps, 12.5 ps
clock slew at the registers                 27.7 ps
power                                       7.47 mW
static IR drop                              0.17%
utilization                                 64.0%
==========================================  ==================

Not run or not checked
----------------------

The top's flat timing across the tile was not run, and the top was not
placed again with the routed tile's views. Sign-off was run once, on the
layout above, so no check was run again after a change.

tile-route-2 and the second sign-off
------------------------------------

The tile's port budgets were then moved (commit 6da3929): 250 ps stay
inside the tile for data ports, and 350 ps for ``rst_n`` and the three
valids, which enable the input clock gates. The constraints guide gives
the derivation. ``make tile`` rebuilt the tile from synthesis to views in
about 10 minutes, and ``signoff run signoff/epc_tile.toml --record`` ran
on the result:

==========================================  ==================  ==================
Figure                                      tile-route-1        tile-route-2
==========================================  ==================  ==================
setup slack, func, at SS                    -90.0 ps            +9.3 ps
hold slack, func, worst corner              +1.7 ps             +10.5 ps
mean clock arrival at SS, TT and FF         300.7, 206.5,       304.9, 209.2,
                                            153.7 ps            155.5 ps
clock skew, port registers from the mean    21.8 ps, 12.5 ps    22.0 ps, 11.0 ps
power (top bench workload)                  7.47 mW             7.39 mW
static IR drop                              0.17%               0.15%
utilization                                 64.0%               63.0%
router violations                           0                   0
lines and branches covered                  -                   99.7%, 98.7%
==========================================  ==================  ==================

The verdict was SIGNOFF FAIL on one check::

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL epc_tile (not signed off): 25 passed; failed: mutants

Five mutants of the tile's RTL survive the top's bench: a bit of the
rounding saturation test, a ring tag bit, the reset value of
``gather_valid``, the Gram fill condition and the reset term of the ring
input clock gate's enable. They need better tests in the bench. The
figures went to ``runs/signoff.csv``.

tile-signoff-2: SIGNOFF PASS
----------------------------

The tile bench of the tile alone (commit b6cc927) catches two of the five
mutants that survived the top's bench. The whole sign-off, run again on
the layout of tile-route-2 with ``signoff run signoff/epc_tile.toml
--record``, ended in::

   PASS  mutants      2 of 2 items passed
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS epc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, goals, faults, record

Mutants: 27 of 30 (90%) over all modules and 17 of 20 (85%) in control
logic, with lines and branches covered at 99.7% and 99.0%. Sign-off counts
the extra bench for the mutant check but not at a release, where the
tile's own bench alone gives 83.3% against 85%. The layout figures are
those of tile-route-2. ``runs/reports/epc_tile_signoff.txt`` keeps the
verdict lines.
