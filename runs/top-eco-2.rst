top-eco-2: second ECO on the routed top, with routing
=====================================================

The layout of top-route-2 after its threshold-voltage ECO (commit
05a854b, frozen RTL) missed four figures by small margins:

* sign-off's hold at FF, -3.9 ps from ``dn_peer_ready`` into
  ``u_dn_port.peer_ready_q`` (the flow's own fast corner: -5.8 ps);
* sign-off's slew limit, three pins over 320 ps at SS, the worst 374 ps
  at the enable of a strip clock gate and 348 ps at a repair buffer;
* the clock check's insertion delay, 596.9 ps midway between early and
  late arrival and 637.2 ps late, against 595 ps;
* the clock check's skew, 109.1 ps over the registers and the SRAM clock
  pins, against 100 ps.

Causes
------

The latest sinks of ``clk`` were the down link's port registers at the
east end of the strip (596.9 ps), 34 ps after the mean of the top's
registers. The tree reaches them through a BUFx4 that drives 117 um of
wire (64 ps at FF) and then five BUFx4 and BUFx6f at one spot, which the
tree builder added to balance them against the tiles. Their lateness is
also the hold miss, because the input delay of ``dn_peer_ready`` counts
from the mean clock arrival and the capturing register is clocked after
it. The earliest sinks were three channel-buffer SRAM clock pins, 75 ps
before the mean, which are hung on the register tree after it is built.

The slew misses were long two-pin nets in the strip: an INVx1 driving
97 um to a clock-gate enable, and repair buffers driving 120 to 140 um.
At the far end the wire's resistance, not the driver, sets the
transition.

Fix
---

``make top-eco-route`` (``flow/scripts/top_eco_route.tcl``) starts from
the database of the threshold-voltage ECO and its extracted parasitics:

1. At the slow corner, every clock buffer or gate whose sinks all arrive
   after 572 ps, and that lies ahead of a sink later than 580 ps, moves
   one flavour faster (R to L, L to SL). Every one whose sinks all arrive
   before 540 ps, and that lies ahead of a sink earlier than 520 ps,
   moves one flavour slower. The cells keep their footprint.
2. Each net with a pin over 290 ps of transition at SS (the 320 ps limit
   less 30 ps) is planned a BUFx4 repeater halfway from its driver to its
   farthest load: 20 nets, 48 to 142 um long.
3. At the fast corner the swaps are applied again. A swap would be taken
   back if it made a hold path miss (a faster cell on the launching
   clock path alone, or a slower one on the capturing path alone); none
   was. Each register input fed from a port with under 15 ps of hold
   gets a BUFx2 for each 10 ps that it lacks: 16 buffers at 14 inputs.
4. The repeaters and hold buffers are placed at their planned points,
   fillers and decaps within 3 um are removed, and the new cells are
   legalised with every other cell locked. The nets of the new cells are
   routed again (global route in an incremental session, then detailed
   route), the rows are filled again and the power pins connected. The
   flow's final report and GDS merge then run on the result as a flow
   variant of its own.

The router finished the 70 nets in 4 s and left no violation. Of the 140
swaps, 32 went from R to L and 103 from L to SL, all on the clock paths
of the latest sinks, and 5 from L to R, the buffers of five SRAM clock
pins.

Results
-------

==========================================  ============  ============
Figure (flow, extracted wires)              before        after
==========================================  ============  ============
setup WNS at SS (ps)                        +20.3         +20.3
hold WNS at SS (ps)                         +5.7          +5.7
setup WNS at FF (ps)                        +273.3        +273.2
hold WNS at FF (ps)                         -5.8          +0.2
clk latest register, midway (ps)            596.9         585.4
clk latest register, late (ps), clock       637.2         623.8
check
skew over the top's registers (ps)          59.9          48.4
skew with the SRAM clock pins (ps)          109.1         88.5
port registers from the clock's mean (ps)   34.0          24.1
tile clock pins, latest (ps)                293.7         284.9
cells added                                 -             36
router violations                           0             0
==========================================  ============  ============

The worst hold path at FF is now ``u_sequencer.u_gather.data[71]`` to
``g_fanout[2].u_broadcast.out_data[39]``, +0.2 ps in the flow.

The project's own checks on this layout, with the tile of tile-route-2
(commands with ``TOP_DIR=build/epc_top_r3``):

=====================  ====================================================  ======
Check                  Result                                                Verdict
=====================  ====================================================  ======
flat, slow, func       setup +20.3 ps, hold +5.7 ps                          PASS
flat, slow, shift      setup +7,098.7 ps, hold +5.7 ps                       PASS
flat, fast, func       setup +280.0 ps, hold +0.2 ps                         PASS
flat, fast, shift      setup +7,448.1 ps, hold +0.2 ps                       PASS
insertion delay        585.4 ps midway, 623.8 ps late at                     FAIL
                       ``u_dn_port.rx_valid_q``, at most 595 ps
skew                   88.5 ps over 105,852 sinks, SRAM clock pins           PASS
                       included, at most 100 ps
port registers         22.8 ps from their mean, at most 50 ps                PASS
SLVT share             tile 10.7%, top 6.5%, all levels 10.1%                PASS
clock-gated flops      tile 99.9%, top 96.7%, all levels 99.4%               PASS
scan shift             224 chains, 106,117 flops, longest 544                PASS
four-state, netlists   no control output unknown after reset                 PASS
power                  6.305, 10.289 and 132.524 mW: idle 4.76%, partial     PASS
                       load 7.76% of full load
=====================  ====================================================  ======

The insertion delay meets 595 ps when taken midway between the early and
late arrival, but the clock check judges the latest late arrival, which
includes the 5% derate, and that misses by 28.8 ps. The latest registers
are now the down link's port registers and the tiles' registers (284.9 ps
at the tile pin and 294.6 ps inside the tile). Meeting the late figure
needs about 30 ps off the whole tree. A trial that moved every clock cell
ahead of a sink later than 550 ps one flavour faster (1,541 cells)
reached 543.3 ps, but pulled the earliest SRAM clock pin 63 ps earlier
and took the skew to 118.8 ps. Slowing again the cells ahead of only the
early sinks (1,620 cells) left 559.1 ps, 100.8 ps of skew, and 121 port
inputs under the hold margin at FF. It was not taken.

Sign-off
--------

``signoff run signoff/epc_top.toml -D top_dir=build/epc_top_r3 --only
slack,electrical,clocks`` was stopped once slack and electrical had
reported (15 minutes each), to start the whole run. Both passed every
item of their own and failed only on the rows ``epc_top:slack`` and
``epc_top:electrical`` of ``signoff/pending``, which nothing failed
under any more. The rows were removed.

The whole sign-off of this layout then passed: see
``runs/top-signoff-2.rst``.

Not run or not checked
----------------------

The ECO's typical parasitics are a copy of the slow ones, because the
platform has one set of extraction rules. The stage ran with
``TOP_DIR=build/epc_top_r3`` and the earlier stages held as made
(``-o build/epc_top_r3/eco.def``), because a clean ``make`` would have
rebuilt the tile and the top from synthesis.
