top-route-1: the top from placement to GDS
==========================================

The top was taken through the clock tree, global and detailed routing, the
final report and the GDS merge with ``make top-cts``, ``top-grt``,
``top-route`` and ``top-final``. The strip's RTL was being pipelined
while these runs were made, so each run was synthesized from the RTL as
it stood, uncommitted until the last; the last four netlists had 52,706
to 52,880 cells.
The runs before the middle channels lost their rows used the placed
tile's views, the later ones the routed tile's views and GDS.

Overflow beside bank 2
----------------------

Global routing of the placed top overflowed by 5,330 tracks (2,587 on M6,
1,177 on M4, 1,113 on M2), nearly all of it in a column over bank 2 of
the channel-row buffer and in the bands above and below it::

   [INFO GRT-9011] Tightest area (581.4, 94.6) (583.7, 96.9) um: 119% of
   what detailed routing can fill; 1.1% of the die is above 100%.

Summed over each column of gcells, the cuts across the strip just inside
bank 2's west edge lacked up to 250 tracks: about 75 on M6 over the bank
and 175 in the bands, most of them in the lower band. Every horizontal
wire that passes bank 2 must use M6 over it or the bands. Bank 2 carries
the buses of banks 3 and 4, whose pins face west behind it, as well as
those of the tiles and the eigenvector staging east of it. An SRAM's 128
read outputs lie in the lower 37 um of its pin edge, so the read data of
the outer banks runs low in the strip. The shortage was spread over the
whole height of the cut, not gathered at the pins' rows or under the M6
straps, so the cut simply carried more wires than it had tracks.

The bands were widened from 14 to 20 um (``top_floorplan.tcl``). The
derivation is in the floorplan guide: about 36 tracks a um of band in
global routing, 250 tracks missing, and 2 um more for the larger netlist
that the next synthesis gave (108 tracks were still missing at the same
cut with 18 um bands). The die grew from 293.5 to 305.6 um.

With 20 um bands the buses over bank 2 routed, but global routing then
stopped (GRT-0116) in the channel between ``b3`` and ``b4``::

   [INFO GRT-1286] Routing has little room in the area from (432.1, 4.0)
   to (437.8, 90.1) um: 390 nets must cross its edge

232 buffers of the south ports had been legalized into that channel's
rows, under the port pins. ``top_rows.tcl`` now removes the rows of the
two middle channels, and the ports cross the tiles on M7.

The flow's incremental repair after global routing was also turned off.
It buffered every net into or over a tile against crosstalk (73,115
buffers), which raised the overflow to 199,512 tracks. Setup and hold are
repaired on the global routes by ``top_route_repair.tcl``.

================================  ==============  ==============  ==============
Global route, first pass          14 um bands     20 um bands     20 um bands,
                                                                  middle rows out
================================  ==============  ==============  ==============
overflow over the reserve         5,330           471             31
edges short of real tracks        4               22              0
tightest area                     bank 2, 119%    channel b3/b4   centre, 107%
================================  ==============  ==============  ==============

The router stops once no gcell edge lacks real tracks, so the overflow
over its reserve varies from run to run: a placement of the same
floorplan and netlist left 3,753 tracks over the reserve, none over the
tracks, and routed without a violation too. The repair after global
routing raised the overflow to 253 tracks over the reserve (636 in the
last run), again none over the tracks. Detailed routing then ended with
no violation (2,154 mm of wire, 1.23 million vias, 2.3 minutes on 8
threads).

Clock tree
----------

The first trees took the SRAMs and tiles into the register tree, and the
tree builder clocked the tile pins 85 ps before the registers although
the placed tile's views then gave no insertion delay. Hung by the script
on the register tree instead, every macro at first loaded its source net
with a long wire and slowed the registers on it: the port registers then
lay up to 87 ps off the mean. The script now places each macro's buffer
beside its source net's driver, and fits the buffer's and the wire's
delay to measured arrivals.

The routed tile's views give an insertion delay of about 287 ps at the
slow corner, which the first script's parser missed (its table has a
slew index), so the tiles were hung as if they had none, and their pins
came at the registers' mean instead of 287 ps ahead of it. The tiles now
stay in the tree, which balances them by their views' clock tree paths,
and only the SRAMs are hung by the script.

The last two runs, routed and extracted. Run A was synthesized at
52,779 cells. Run B was synthesized at 52,880 cells from the RTL of
commit b0eaad6, kept 20 ps of setup in hand in every repair, and kept the
hold check on ``rst_n`` in the flow's constraints for the shift mode:

======================================================  ============  ============
Figure, slow corner (fast)                              run A         run B
======================================================  ============  ============
global route overflow over the reserve, first pass      31            487
edges short of real tracks                              0             0
detailed route violations                               0             0
setup WNS (ps)                                          -13.5         -47.2
                                                        (254.8)       (284.6)
setup TNS (ps), failing endpoints                       -104.8, 23    -705.9, 41
hold WNS (ps)                                           11.3 (2.8)    4.4 (3.0)
strip's registers (ps)                                  504 to 563    526 to 581
tile pins, and the tile's own insertion delay (ps)      278 to 297    274 to 298
                                                        + 287         + 295
insertion delay, tiles included (ps, limit 595)         584 (351)     593 (367)
skew, tiles included (ps, limit 100)                    80 (41)       67 (39)
port registers off the mean (ps, limit 50)              27 (19)       17 (14)
======================================================  ============  ============

In run A the slow corner read -109.7 ps after the clock tree (placement
wires) and -66.4 ps after global routing, -20.7 ps of it on ``clk``
paths. The setup misses lie in the CORDIC unit and the divider::

   run A  u_sequencer.u_cordic.iteration[5].stage.out_z[19] -> iteration[6].stage.out_x[7]
   run A  u_sequencer.u_divider.stage[7].divisor[0] -> stage[8].rest[20]
   run B  u_sequencer.u_cordic.iteration[0].stage.out_y[5] -> iteration[1].stage.out_x[12]

Sign-off of run A, ``signoff run signoff/epc_top.toml --only
slack,clocks,electrical``::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        31 of 36 items passed
     fail setup/func/SS: -0.006361 ns, u_sequencer.u_cordic.iteration[5].stage.out_z[19]
          to iteration[6].stage.out_x[11]; 4 of 41178 endpoints miss
     fail min_period/func/SS: -0.014521 ns, u_tile_b0/clk; 16 of 16 endpoints miss
     fail hold/shift/SS, TT, FF: -0.0171 to -0.0182 ns, rst_n to u_reset_sync.stage1/D
   PASS  clocks       16 of 16 items passed
   figures: clock_latency_ns 0.537, clock_skew_ns 0.060, port_skew_ns 0.027,
            clock_slew_ps 42.2, hold_slack_func SS/TT/FF 0.0089/0.0035/0.0010 ns

Sign-off counts the top's own registers only, and its figures agree with
the flow's report to within a ps.

The tiles' clock pins missed their minimum period because the tile's
view of that time gave 990.8 ps, to which sign-off adds its uncertainty
and derates. The hold miss into the reset synchronizer in the shift mode
was not repaired because the flow's constraints dropped the hold check
from ``rst_n``. Run B keeps that check in the flow, and its sign-off::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
     fail setup/func/SS: -0.037403 ns, u_sequencer.u_cordic.iteration[1].stage.out_directions[4]
          to iteration[2].stage.out_x[11]; 34 of 41178 endpoints miss, by 0.435 ns in all
   PASS  clocks       16 of 16 items passed
   figures: clock_latency_ns 0.555, clock_skew_ns 0.050, port_skew_ns 0.023,
            clock_slew_ps 39.6, hold_slack_ns 0.0031, setup_slack_ns -0.0374

Both the shift-mode hold and the tiles' minimum period pass there, the
latter on the tile's newer views.

Reset bypass
------------

The bound of one period on ``rst_n`` is met in run A (18.7 ps) and
missed by 7.1 ps in run B, and its worst paths do not end at the reset
synchronizer. Synthesis builds the
synchronizer's test bypass, ``test_mode ? rst_n_in : stage2``, as an
``OA222`` with a consensus term, whose ``rst_n`` input the timer cannot
see closed with ``test_mode`` at 0. ``rst_n`` is therefore timed into
every register and tile that the synchronized reset reaches, paths that
cannot occur in the functional mode. They missed by up to 190 ps after
the clock tree and drew repair buffers across the die.

Not run or not checked
----------------------

Runs before B came from uncommitted RTL. Sign-off was
run for ``slack``, ``clocks`` and ``electrical`` only. A hold repair on
extracted wires after detailed routing was tried and withdrawn. The
stage report that called for it had extracted the wires without reading
them back into the timer, and showed hold misses of up to 29 ps that did
not exist. With the parasitics read back, hold was met (2.1 ps worst
over both corners), and the repair spent 4,125 buffers on raising that
to 9.9 ps. The drop of the grid has not been analysed on this die.

Run B holds 14,957 hold buffers, 12,217 of them in chains that end at
scan flops, most likely on the shift paths into their scan inputs, which
the flow times with ``scan_en`` free. Their cost in area and power has
not been looked at.
