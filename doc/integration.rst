Chip integration
================

Parakeet-EPC reaches the chip as two hard macros. ``epc_top`` is the block
that the chip instantiates. It holds sixteen instances of ``epc_tile`` in
two rows, a strip of top logic between them and nine SRAMs. ``epc_tile``
is handed off as well, as the macro that the top was built with, so that
the top can be built again around it. The layouts are those of
release 1.5, built from a clean checkout and signed off in run
``signoff-9`` (``runs/signoff-9.rst``). The tile's layout is that of
release 1.2, rebuilt byte for byte. The top was laid out anew with the
strip's mends of release 1.5, which change no port, register or timing
budget (``runs/top-route-7.rst``).

The figures below name the run that made them, or are marked as the
specification's. Figures that rest on the SRAMs' typical-only timing
views or on their assumed power are estimates, as the section SRAMs
explains.

Hand-off views
--------------

``make views`` builds the views of both levels from their final layouts
as they stand, into ``build/views/epc_tile/`` and ``build/views/epc_top/``.
It never starts a layout stage, so you build the layouts first with
``make tile top-eco-route`` or ``make signoff``. Each level gets these
files:

====================================  ========================================================  ===========
File                                  Content                                                   Run
====================================  ========================================================  ===========
``epc_tile.gds``                      layout of the tile                                        signoff-9
``epc_tile.lef``                      abstract: size, signal pins on M5, supply pins on M6,     signoff-9
                                      M1 to M6 blocked over the whole tile
``epc_tile_slow.lib``,                timing view of each corner (SS, TT and FF libraries),     signoff-9
``epc_tile_typical.lib``,             functional mode
``epc_tile_fast.lib``
``epc_tile.v``                        routed netlist                                            signoff-9
``epc_tile_slow.spef``,               extracted parasitics                                      signoff-9
``epc_tile_typical.spef``,
``epc_tile_fast.spef``
``epc_tile_func.sdc``,                constraints of the functional and the scan shift mode,    signoff-9
``epc_tile_shift.sdc``                with port delays resolved
``epc_top.gds``                       layout of the top, merged with the tiles' layout          signoff-9
``epc_top.lef``                       abstract: size, signal pins on M4, M6 and M7, supply      signoff-9
                                      pins on M9, M1 to M9 blocked over the whole die
``epc_top_slow.lib``,                 timing view of each corner, functional mode, with the     signoff-9
``epc_top_typical.lib``,              tiles inside
``epc_top_fast.lib``
``epc_top.v``                         routed netlist, with 16 instances of ``epc_tile``         signoff-9
``epc_top_slow.spef``,                extracted parasitics of the top's own nets                signoff-9
``epc_top_typical.spef``,
``epc_top_fast.spef``
``epc_top_func.sdc``,                 constraints of the functional and the scan shift mode,    signoff-9
``epc_top_shift.sdc``                 with port delays resolved
====================================  ========================================================  ===========

The tile's layout, abstract, timing views, netlist and parasitics are
copies of those that the top was built with. The
top's netlist refers to ``epc_tile`` and the SRAMs by name, so you read it
with the tile's netlist or view and the SRAMs' views. The netlists leave
out tap, fill and decap cells, which have no logic pins, so use them for
timing and simulation and the GDS for layout checks. The platform has one
set of extraction rules, so the three SPEF files of a level carry the same
parasitics and only the libraries change between corners.

Each timing view is written in a session of its own, with that corner's
libraries alone, from the functional constraints with the
``set_driving_cell`` lines left out, because the view would count the
clock ports' driver into every arc. It carries the insertion delay of each
clock as the clock pin's clock-tree-path arcs. There is no timing view of
the shift mode, so time that mode with the netlist, the parasitics and
``<level>_shift.sdc``.

Each SDC is written from the routed level with sign-off's settings
(``scan_en`` held at 0 in the functional mode) and holds SDC commands
alone. The build reads it back in a fresh session on the level's netlist
and parasitics, and fails the file unless it gives the same setup and
hold slack as the constraints it was written from, within 0.01 ps.

``make views-check`` runs two checks of the project's own on the views:

==============================  =============================================================
Target                          Check
==============================  =============================================================
``make views-check-timing``     At each corner, every port arc of the top's Liberty view
                                against flat timing of the routed top, under the same plain
                                constraints (clocks of the handed-off SDC, propagated, each
                                input at 0 ps with no driver, each output at 0 ps with 4 fF,
                                5% derates on both sides). It fails on a setup or hold value
                                more than 0.5 ps apart, a clock-to-output delay more than
                                2 ps apart, and an arc that only one of the two gives.
``make views-check-abstract``   The abstract of each level against its routed die and its
                                floorplan: size, the edge and layer of every pin, a pin for
                                every port, and the layer and pitch of the supply pins.
==============================  =============================================================

Both print one PASS or FAIL line for each corner or level. Their reports go
to ``build/views/checks/``.

Note these limits of the views when you use them:

* The top's setup and hold values already hold the 5% derate, but its
  clock-to-output delays do not. Derate the macro's delays in the chip's
  timing as for any cell, or the late clock-to-output reads about 45 ps
  under flat timing at the slow corner.
* The views are written from the flow's branch of the constraints, in
  which ``scan_en`` is free, so they give ``scan_en`` arcs to ``clk`` and
  ``hclk``. The handed-off functional SDC holds it at 0.
* Some ports have no arc: ``ahb_hburst``, ``ahb_hprot`` and bit 0 of
  ``ahb_htrans``, which the register port does not read, ``test_mode``,
  which the functional constraints hold at 0, and the tile's
  ``pair_in_idx``, which the tile does not read.
* Each view lumps the wire behind an input into its pin capacitance. Under
  a real driver, the longest input wires (``chan_in_data``, up to 15 fF)
  read about 4 ps pessimistic for setup and 5 ps optimistic for hold at
  the slow corner, so keep about 5 ps of hold margin on those ports.
* The handed-off SDC gives each port delay against a register of the
  level (``-reference_pin``), so it reads with the level's netlist and a
  propagated tree, and not against the Liberty view alone.
* The top's abstract blocks M9 over the whole die, its supply pins
  included, so the chip reaches those pins only from bumps above them. It has no
  SYMMETRY statement and is placed unrotated.

Outline and pins
----------------

=============  ==========================  ==========  ====================================  ===============
Level          Die, um                     Area, um2   Placed as                             Run
=============  ==========================  ==========  ====================================  ===============
``epc_tile``   104.814 x 87.480            9,169.1     R0 in the top row, R180 in the        signoff-9
                                                       bottom row, pin edge to the strip
``epc_top``    870.858 x 306.720 (2.84:1)  267,110     by the chip                           signoff-9
=============  ==========================  ==========  ====================================  ===============

The specification asks for an outline of about 3:1, with the upstream
link on the west edge, the downstream link on the east, the row streams
on the south and the AHB-Lite port and clocks on the north. The top's pins
are placed so:

====================================================  =======  =======  ==================================================
Ports                                                 Edge     Layer    Place
====================================================  =======  =======  ==================================================
``clk``                                               north    M7       the middle of the edge
``hclk``, ``rst_n``, ``hresetn``, ``scan_en``,        north    M7       just east of ``clk``
``test_mode``
``ahb_*``                                             north    M7       west of ``clk``
``chan_in_*``                                         south    M7       west of the middle
``prec_out_*``                                        south    M7       east of the middle
``up_*``                                              west     M4, M6   within the strip's height: received beats low,
                                                                        the readies, sent beats high
``dn_*``                                              east     M4, M6   as the upstream link
``scan_in``, ``scan_out`` bits 0 to 95                north    M7       over each top-row tile's own scan pin
``scan_in``, ``scan_out`` bits 96 to 191              south    M7       under each bottom-row tile's own scan pin
``scan_in``, ``scan_out`` bits 192 to 223             north    M7       over the first and last flops of each chain
====================================================  =======  =======  ==================================================

Every bus keeps bit order, and a 128-bit bus stands as four groups of 32
bits. The abstract gives the shape of every pin, and the Floorplan guide
(section Pins) gives the coordinates of each group.

The tile has all its signal pins on M5. Its pin edge is the edge that
faces the strip, south in its own frame:

===============================================  ===========  ===================================================
Ports                                            Edge         Place
===============================================  ===========  ===================================================
``clk``                                          strip side   the middle
``pair_out_*``, ``pair_in_*``                    strip side   either side of ``clk``, bit for bit at mirrored
                                                              places, so that facing tiles meet across the strip
``bcast_*``, ``tile_index``, ``rst_n``,          strip side   west half, in that order outward
``ring_in_*``
``gather_*``, ``ring_out_*``                     strip side   east half, in that order outward
``scan_in[n]``, ``scan_out[n]``                  outer side   one stretch for each of the 12 chains
``scan_en``                                      outer side   the middle
===============================================  ===========  ===================================================

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

The specification has the tiles route on M1 to M6 and the top to M7, with
M8 and M9 for power. Each abstract blocks every layer that its level
uses, over its whole die:

=============  ==================  ==========  =======================================  ====================
Level          Signals             Clocks      Supply                                   Blocked in abstract
=============  ==================  ==========  =======================================  ====================
``epc_tile``   M2 to M6            M4 to M6    M1, M2 rails, M5 and M6 straps           M1 to M6
``epc_top``    M2 to M7            M4 to M7    M1, M2 rails, M5 to M7 straps, M8 and    M1 to M9
                                               M9 mesh
=============  ==================  ==========  =======================================  ====================

M1 carries the cells' own pins and the rails at both levels. Over a tile,
M7 is free for the top, which runs its north and south ports and its M7
straps across the tiles there. Nothing of the chip can cross ``epc_top``.

===========================================================  ===================================
Keep-out                                                     Size
===========================================================  ===================================
tile core inside the tile's die                              1.08 um
top core inside the top's die                                0.54 um (two rows)
rows of the top beside a tile or SRAM, at its sides          1.0 um
rows of the top above and below a tile or SRAM               1.08 um (four rows)
channel between neighbouring tiles                           4.050 um, at most 12 um by the
                                                             specification
===========================================================  ===================================

These are settings of the floorplan scripts. The abstracts give no halo,
so keep whatever distance your chip's rules need between ``epc_top`` and
its neighbours.

Power grid and IR drop
----------------------

Each level has one supply pair, ``VDD`` and ``VSS``. The tile's grid ends
in M6 straps, which are its supply pins. The top's M7 straps land on them
wherever they cross, and each tile sees the same seven M7 pairs because
the M7 pitch divides the tile pitch. The top's M9 straps are its supply
pins, and the chip's bumps land on them.

=============  ======  ==========================  ========  ========  ============
Level          Layer   Use                         Width um  Pitch um  Supply pin
=============  ======  ==========================  ========  ========  ============
``epc_tile``   M1, M2  rails of every row          0.018     0.54
``epc_tile``   M5      straps, pairs 0.072 um      0.12      5.4
                       apart
``epc_tile``   M6      straps, pairs 0.096 um      0.288     5.4       yes
                       apart, horizontal
``epc_top``    M1, M2  rails of every row          0.018     0.54
``epc_top``    M5      straps, and four times as   0.12      6.804
                       dense over the SRAMs
``epc_top``    M6      straps across the strip     0.288     5.4
``epc_top``    M7      straps, a pair over every   0.544     13.608
                       channel
``epc_top``    M8      mesh, nets alternating      1.6       12.5
``epc_top``    M9      mesh, VSS 25 um beside      1.6       50        yes
                       each VDD strap, vertical
=============  ======  ==========================  ========  ========  ============

Pitches are those of one net. The grid assumes a staggered bump array at
50 um on each rail, with 16 um pads. VDD bumps stand at (435.429 + 50 i,
153.360 + 50 j) um from the top's lower left corner and VSS bumps at
(460.429 + 50 i, 178.360 + 50 j) um, so that each lies on an M9 strap of
its own net, which gives 85 VDD and 108 VSS bumps inside the die. If your
bumps stand elsewhere, they must still land on straps of their own net,
and the drop must be analysed again. ``tclsh scripts/bump_sources.tcl
DEF`` writes the bump table of ``signoff/epc_top.toml`` for the die of a
DEF.

The specification allows 3% of static drop on each rail. The drops of the
top and of a tile add, so the limit is divided between the levels. The
top's share counts from the bumps, taken as ideal sources, to the tiles'
M6 pins, the SRAMs' pins and the strip's rails. The drop in the package
and above the bumps is not in these figures.

=============  ===================  ===========================================  ============================
Level          Share                Measured                                     Run
=============  ===================  ===========================================  ============================
``epc_tile``   1% (7 mV at 0.7 V)   0.23% VDD, 0.22% VSS, the figures that       signoff-9
                                    sign-off reports
``epc_top``    2% (14 mV)           1.80% VDD (12.6 mV), 1.41% VSS, the          signoff-9
                                    figures that sign-off reports, estimates
both levels    3%                   2.03% VDD, 1.63% VSS, estimates              signoff-9
=============  ===================  ===========================================  ============================

The top's worst drop is at the eigenvector staging SRAMs at the east end.
Each SRAM is taken at the specification's 5 mW, so the top's figures are
estimates.

Clocks
------

``clk`` enters the top at the middle of its north edge on M7. The top's
tree drops to the middle of the strip and runs along it to the strip's
registers, the sixteen tile clock pins and the nine SRAM clock pins. Each
tile's ``clk`` pin sits at the middle of its strip-facing edge, and the
tile's own tree runs from there through its root clock gate. The top's
tree clocks each tile pin ahead of the strip's registers by the tile's own
insertion delay, which the tile's timing view gives, so that the tile's
registers and the strip's see the clock together. Each SRAM has a clock
buffer of its own, hung on the tree net whose arrival meets the mean of
the registers.

``hclk`` enters on the north edge just east of ``clk`` and reaches the
register port's flops alone. The tiles have no ``hclk``. The two clocks
are asynchronous, and every crossing passes a handshake with two-flop
synchronizers.

The specification bounds the insertion delay from ``clk`` to every
register, the tiles' included, at 595 ps at the slow corner. That is the
latency that the chip's tree plans for this block. It bounds the skew over
those registers at 100 ps. Treat the ``clk`` pin of ``epc_top`` as a sink
whose latency is the block's insertion delay. Deliver the clock to that
pin earlier, by that latency, than to the chip's flops that exchange data
with the block, so that the block's registers and its neighbours' see the
same edge. A tree builder that reads the Liberty view takes that latency
from the clock pin's clock-tree-path arcs. Any skew that remains between
the block's registers and a neighbour's comes out of the port budget of
the interface between them (next section). ``hclk`` needs the same
treatment for the AHB-Lite port, where the budget is wider.

The clock figures of both levels stand in this table alone. They come
from ``make clock-check`` on the released layouts, flat through the
tiles with extracted wires, in run ``signoff-9``. Arrivals are in ps
from the clock port of the level, midway between early and late arrival
unless the row says otherwise:

===================================================  ============  ===========
Figure                                               Slow (SS)     Fast (FF)
===================================================  ============  ===========
``clk`` insertion delay, tiles included              502.8         330.8
``clk`` insertion delay, latest late arrival with    538.8         352.6
the 5% derate
skew over all registers and SRAM clock pins          86.5          51.1
top's ``clk`` port registers from their mean         21.0          12.9
strip registers, least to most                       453 to 503    285 to 331
tile clock pins, least to most                       264 to 280    177 to 195
SRAM clock pins, least to most                       416 to 471    280 to 308
tile's mean register arrival from its own pin        199 to 203    117 to 118
tile's spread of register arrivals, at most          20.0          14.2
``hclk`` registers, least to most                    156 to 161    90 to 96
===================================================  ============  ===========

The specification's limits for the rows above are 595 ps of insertion,
100 ps of skew and 50 ps for the port registers from their mean, all at
the slow corner. The project's clock check judges the latest late
arrival, which meets the limit by 56.2 ps. The skew has 13.5 ps to spare,
and the earliest SRAM clock pins set it, so an SRAM model with its own
clock insertion would move it. Budget the late figure in your tree.

Port budgets
------------

Every top port is registered at the boundary, except the three AHB-Lite
outputs, which pass a register-select multiplexer after their flops. The
specification gives the delay outside the block for each interface. The
earliest delay outside is 0 ps at every port, so the block meets hold
against data that changes as the clock reaches it.

===============================================  =========  ============  ============  =======================
Ports                                            Clock      Max, func     Min, func     Shift mode
===============================================  =========  ============  ============  =======================
``chan_in_*``, ``prec_out_*``                    ``clk``    410 ps        0 ps          2.0 ns
``up_*``, ``dn_*``                               ``clk``    510 ps        0 ps          2.0 ns
``ahb_*``, ``hresetn``                           ``hclk``   2.0 ns        0 ps          2.0 ns
``scan_in``, ``scan_out`` bits 0 to 222,         ``clk``    410 ps        0 ps          2.0 ns
``scan_en``, ``test_mode``
``scan_in[223]``, ``scan_out[223]``              ``hclk``   410 ps        0 ps          2.0 ns
``rst_n``                                        ``clk``    see Resets                  2.0 ns
===============================================  =========  ============  ============  =======================

The specification gives no budget for the test ports, so they take the
row streams' budget, since they leave at the same edges. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF in every SDC.
Drive each input at least as strongly, and keep each output's load at or
below that, or time the interface again with the Liberty view. Every
clock has 30 ps of setup and 8 ps of hold uncertainty, and cells and nets
are derated by 5% early and late.

A port delay counts from the mean clock arrival at the registers of the
level, not from the clock pin. The budget is then independent of the
tree inside the block. For an input of ``clk`` the data may reach the pin
up to 410 ps (rows) or 510 ps (links) after the clock edge reaches the
block's registers on average, and must not change before that edge. For
an output the data is valid at the pin 410 ps or 510 ps before the next
such edge, and holds until that edge at least. The mean is taken over
the top's own registers. The tiles' registers are not counted, but the
tree clocks them with the strip's.

In the source constraints the sign-off command's procedure
``at_mean_arrival`` supplies the reference. It gives the plain clock
before the tree is built, and the register nearest the mean once the tree
exists. The SDC of each mode that you receive is written from the routed
level and names that register with each port delay (``-reference_pin``),
one register of ``clk`` and one of ``hclk`` whose arrival lies nearest the
mean at every corner. The file therefore reads with any timer that has the
level's netlist and parasitics, and gives the delays that sign-off
checked.

The tile's budgets count from the tile's own mean arrival in the same way.
They are derived in the Constraints guide (section Port budgets), and
matter only if you build the top again:

==================================================  ==========  ============  ===========
Tile ports                                          Direction   Max, func     Shift mode
==================================================  ==========  ============  ===========
``bcast_*``, ``ring_in_*``, ``pair_in_*`` data,     in          737.25 ps     2.5 ns
``tile_index``, ``scan_in``
``gather_*``, ``ring_out_*``, ``pair_out_*``,       out         737.25 ps     2.5 ns
``scan_out``
``bcast_valid``, ``ring_in_valid``,                 in          637.25 ps     2.5 ns
``pair_in_valid``, ``rst_n``
``scan_en``                                         in          600 ps        2.5 ns
==================================================  ==========  ============  ===========

Resets
------

Every flop uses a synchronous reset, so both clocks must run while a
reset is asserted. ``rst_n`` resets the core on ``clk``. It may be asserted
at any time, and both of its edges pass two flops on ``clk``, so a pulse
must last at least 4 ``clk`` cycles. Its input delay of 0 ps only ties it
to ``clk``, and a bound of one period without clock latency stands in for
its check. ``hresetn`` resets the register port on ``hclk`` and must be
released synchronously to ``hclk``, within its 2.0 ns budget. The tile's
``rst_n`` is the top's synchronized core reset.

At power-up the two resets must be asserted together, because the
register crossing clears its handshakes from the other side's reset
request:

====  =============================================================================================
Step  Action
====  =============================================================================================
1     Start ``clk`` and ``hclk``.
2     Assert ``rst_n`` and ``hresetn`` together. The first rising edge of ``hclk`` with ``hresetn``
      low must come within 4 ``clk`` cycles (4.07 ns) of that, which a running 250 MHz ``hclk``
      meets at any phase. A slower ``hclk`` needs a longer ``rst_n``.
3     Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``hresetn`` for at least 3 ``hclk``
      cycles.
4     Release ``hresetn`` on ``hclk`` and ``rst_n`` at any time. A transfer in the first ``hclk``
      cycle after ``hresetn`` rises is accepted, and writes made while the core is still in reset
      reach it after the reset.
5     Within 34 ``clk`` cycles of the later of the two releases the core loads its copies of the
      registers and then raises ``up_node_ready`` and ``dn_node_ready``.
6     A link is up while its ``*_node_ready`` and ``*_peer_ready`` are both high. When it comes
      up, the receiver returns its 8 credits as 8 pulses on ``*_credit``.
====  =============================================================================================

Either reset may later be asserted alone, and a link is reset from the
far side when the peer's ready falls:

====================  ==========================================  ==========================================
Reset                 What it does                                What is kept
====================  ==========================================  ==========================================
``rst_n``             Resets the core: tiles, sequencer, links,   The AHB-Lite slave and its registers,
                      buffer pointers, the subband count (back    and the ERROR bits. Writes are accepted.
                      to 0) and the core's register copies. From  STATUS, DONE, ABORTS and SHIFT read 0
                      the fourth ``clk`` cycle after ``rst_n``    once the core reset is seen.
                      falls, ``chan_in_ready``,
                      ``prec_out_valid``, ``up_tx_valid``,
                      ``dn_tx_valid``, every credit and both
                      node readies are low, and no beat is
                      accepted.
``hresetn``           Resets the AHB-Lite slave and its           The core's state, the ERROR bits aside,
                      registers to their reset values, clears     and the subband count. The core's copies
                      the ERROR bits and holds                    take the reset values within 8 ``hclk``
                      ``ahb_hreadyout`` high. No write that was   cycles of ``hresetn`` rising, and the
                      in flight is applied.                       core applies them at the next subband.
a peer's ready falls  The node zeroes its send counter on that    The core stays out of reset.
                      link, empties the receive FIFO, drops any
                      partial message, aborts every subband in
                      flight, frees their slots, sets
                      ``ERROR.abort``, counts each freed slot
                      in ABORTS and drops its own ready on the
                      opposite link for 16 cycles.
====================  ==========================================  ==========================================

A core reset of one node drops its node readies, so its neighbours abort
the subbands in flight and pass the abort along the chain. Because the
reset node's subband count starts again at 0, you realign it before it
takes rows: while ``rst_n`` is low, read NEXT_SUBBAND of a neighbour and
write the value to NEXT_SUBBAND of the reset node (Parakeet-EPC
interface, section Subband numbers).

Scan
----

Scan is full, and each chain stays within one clock. Every clock gate
takes ``scan_en`` on its test enable. In the shift mode ``scan_en`` and
``test_mode`` are high, both clocks run at 100 MHz from the tester, and
``test_mode`` takes ``rst_n`` past its synchronizer, so ``rst_n`` is timed
there as an input on ``clk``. In functional use both are low.

==================  ========================================  =========  ==============================  ============
Chains              Ports                                     Clock      Flops                           Run
==================  ========================================  =========  ==============================  ============
0 to 191            tile t on bits 12t to 12t+11, from the    ``clk``    11 of 464 and one of 458 in     signoff-9
                    top's port straight to the tile's pin                each tile
192 to 222          the top's own, north edge                 ``clk``    30 of 549 and one of 530        signoff-9
223                 the top's own, north edge                 ``hclk``   274                             signoff-9
==================  ========================================  =========  ==============================  ============

The specification allows 550 flops a chain. The top holds 106,266 scan
flops with its tiles, and every chain shifted bit by bit in simulation of
the netlists (signoff-9). The kit's scan flop has only an inverting
output, so a chain inverts when it holds an odd number of flops and
inverters. ``scan_en`` is not registered. It reaches every scan flop and
clock gate, the tiles' included, through a buffer tree built by location.

``<level>_shift.sdc`` times the shift mode with a 10 ns period on both
clocks and 2.0 ns outside every top port (2.5 ns at a tile port).
Flat timing of both levels in the shift mode gave setup +7,050.4 ps and
hold +28.5 ps at SS, and setup +7,406.3 ps and hold +5.5 ps at FF
(signoff-9). As in the functional mode, the earliest delay outside is
0 ps, so no input may change before the clock reaches the block's
registers.

SRAMs
-----

The top holds five ``fakeram_256x128``, two ``fakeram_256x64`` and two
``fakeram7_256x32`` from the kit's platform. They have a typical timing
view only, which every corner uses with a 10% derate in place of 5%, and
an abstract with no layout. Their cells in ``epc_top.gds`` are empty, and
layout checks took them as their abstract pins. You must put in the
memories that the chip uses and time, check and analyse the top again
with them.

These figures are therefore estimates:

* every timing path that starts or ends at an SRAM, and the arrivals at
  the SRAM clock pins, which enter the skew,
* the static drop at the SRAMs and the top's worst drop, since each SRAM
  is taken at the specification's 5 mW,
* the SRAMs' own power, which their typical view alone gives and which
  is kept apart from the standard-cell figures.

Power and throughput
--------------------

Standard-cell power at idle, partial and full load, and the turnaround of
a tail and of a non-tail node, stand in the table of targets of the
Parakeet-EPC README (section Status), each with the run that measured it.
The power figures are at the typical corner and leave out the SRAMs'
own power.
