Floorplan
=========

The top is a block of about 871 x 306 um. Two rows of eight tiles face a
strip of top logic and SRAMs that runs along its middle. The top row,
``t0`` to ``t7`` from west to east, stands in orientation R0 with its pin
edge to the south. The bottom row, ``b0`` to ``b7``, is turned by R180, so
that its pin edge faces north and ``t_k`` stands exactly over ``b_k``.
Every tile-to-tile and tile-to-strip connection therefore leaves a tile at
its strip-facing edge, and a hop between neighbours crosses one channel.

Scripts build the floorplan, the scan chains, the clock tree and the
repairs as hooks of the layout flow. ``flow/epc_top/layout.mk`` sets the
first five, and ``flow/epc_top/config.mk`` the others:

=======================================  ==================================  ============================================
Script                                   Hook                                Work
=======================================  ==================================  ============================================
``flow/scripts/dont_use.tcl``            ``PRE_FLOORPLAN_TCL``               the cells that layout must not use
``flow/scripts/top_floorplan.tcl``       ``POST_FLOORPLAN_TCL``              scan flops, die and core, macros, blockages
``flow/scripts/top_rows.tcl``            ``POST_TAPCELL_TCL``                no rows in the two middle channels
``flow/scripts/top_pdn.tcl``             ``PDN_TCL``                         power grid
``flow/scripts/top_pins.tcl``            ``PRE_IO_PLACEMENT_TCL``            pin sides and groups
``flow/scripts/scan_stitch.tcl``         ``POST_GLOBAL_PLACE_SKIP_IO_TCL``   scan chains and the ``scan_en`` tree
``flow/scripts/check_constraints.tcl``   ``POST_GLOBAL_PLACE_TCL``           stops on gaps in the constraints
``flow/scripts/place_repair.tcl``        ``POST_DETAIL_PLACE_TCL``           setup repair after placement
``flow/scripts/top_cts_macros.tcl``      ``PRE_CTS_TCL``                     clock wire estimate, macro clock pins held
                                                                             back
``flow/scripts/top_cts.tcl``             ``POST_CTS_TCL``                    a clock buffer for each macro, setup and
                                                                             hold repair (``cts_repair.tcl``)
``flow/scripts/top_route_repair.tcl``    ``POST_GLOBAL_ROUTE_TCL``           setup and hold repair on the global routes
``flow/scripts/layer_rc.tcl``            ``PRE_FINAL_REPORT_TCL``            resistance of M8 and M9
=======================================  ==================================  ============================================

You build the top with ``make top-floorplan``, ``make top-place``,
``make top-cts``, ``make top-grt``, ``make top-route`` and
``make top-final``. Each writes its database in ``build/epc_top``, and is
done again only when one of its inputs changes, the tile's views among
them. The floorplan and placement also write a DEF and a picture
(``floorplan.png``, ``placed.png``). The clock tree and both routes write
their timing and clock figures at the slow and the fast corner
(``cts_slow.txt`` and so on). The final stage writes ``final.def``,
``final.gds`` (merged with the tile's layout),
``final.v``, ``final_slow.spef``, ``final_fast.spef`` and ``final.png``.

The scripts find the tiles and SRAMs by their masters and instance names,
and read every size from the abstracts. The figures in this guide come
from the abstract of the routed tile of run ``tile-route-2``, 104.652 x
87.210 um, which ``make tile-views`` writes.

Outline
-------

The width is set by the tile rows. A channel must be at least 4 um wide.
It is widened to 4.050 um, so that the tile pitch of 108.864 um is a
whole number of sites (0.054 um) and of M3, M5 and M7 track pitches,
whose common period is 1.728 um. Every tile then stands on the rows' site
grid and meets the routing tracks and the top's supply straps in the same
way. The core stands two rows (0.54 um) inside the die, room enough for
the pins. The first tile starts 1.188 um into the core, on that period,
and the core keeps one period spare at the east end, because a tile
turned by R180 lands a little further east (one site for the present
abstract) to keep its pins on the tracks.

The tile's signal pins lie on M5 alone. Turned by R180, a pin at a
distance d east of its track lands d west of one, so a mirrored tile is
on the tracks only where the shift suits the track offsets of each of its
pin layers. The M3 and M5 tracks of the platform allow no shift that
suits both, while M5 alone is suited by one shift in every 48 nm. The
floorplan script places every macro, tiles and SRAMs alike, on the first
site at or beyond its planned place and then shifts it by whole sites and
rows until every signal pin meets a track of its layer. It stops if no
shift within 200 sites or rows does.

=======================================================  ==========
Width                                                    um
=======================================================  ==========
first tile offset                                        1.188
eight tiles                                              838.512
seven channels of 4.050 um                               28.350
spare period                                             1.728
core, rounded up to whole sites                          869.778
die, with two margins of 0.54 um                         870.858
=======================================================  ==========

The height is set by the tile rows and the strip. Eight rows (2.16 um)
along the north and south edges take the port cells of the pins there.
Rows stop 1 um short of every macro at its sides and four rows (1.08 um)
short above and below it, so that the tile rows stand on the row grid.

=======================================================  ==========
Height                                                   um
=======================================================  ==========
two edge bands of eight rows                             4.32
two row halos between the edge bands and the tiles       2.16
two tile rows                                            174.96
strip of an 84 um bank and two bands of 20 um            124.00
core, rounded up to whole rows                           305.64
die, with two margins of 0.54 um                         306.72
=======================================================  ==========

The tile rows run to within 2.3 um of the west and east edges. The link
pins stand beside the strip and need no room beside the tiles.

The strip
---------

The 256x128 banks of the channel-row buffer stand upright, so the strip is
at least 84 um tall. A bank blocks M1 to M4, and only M6 crosses it along
the strip. The buses that pass a bank must use M6 over it or the bands
above and below it. At an inner bank of the channel-row buffer these are
the gather buses of the five tiles beyond it (645 wires), one broadcast
copy (141), the receive FIFO's output and the staging read data on their
way to the broadcast bus (257), the sent link data (129) and the bus of
the outer bank (266), about 1,440 wires. Over the bank, M6 has about 1,100
free tracks, of which global routing counts about 880 after its reserve
for detailed routing. The rest must pass in the bands, where global
routing counts about 36 tracks for each um of height on M2, M4 and M6
after the rails, the straps and the reserve.

The bands are 20 um each. With bands of 14 um, global routing of the
placed top lacked up to 250 tracks in the cuts across bank 2, the inner
bank of the east half: about 75 over the bank on M6 and 175 in the bands,
most of them in the lower band. Bank 2 carries the buses of banks 3 and 4
as well as those of the tiles east of it, and an SRAM's 128 read outputs
occupy the lower 37 um of its pin edge, so the read data of the outer
banks runs low in the strip. The 250 tracks need 7 um of band, about 4 um
on each. With 18 um bands a larger netlist still lacked 108 tracks at the
same cut, which 2 um more on each band cover. The die grew by 12 um
(4.1%).

From west to east the strip holds:

- the upstream link's port logic and Gram staging,
- banks 0 and 1 of the channel-row buffer,
- the sequencer, CORDIC unit, divider, broadcast and gather logic, the
  registers and the row-stream ports at the centre,
- banks 2 to 4 of the channel-row buffer,
- eigenvector staging and the downstream link's port logic.

Every SRAM's pins lie on one edge. Each faces the logic that it serves, so
the two halves of the channel-row buffer face the centre, and both staging
columns face the centre too, where their receive FIFO and the broadcast
bus are placed. The two 256x64 macros of Gram staging are stacked into one
column of about 85 um, low half below, and so are the two 256x32 macros
of eigenvector staging.

The gaps beside the SRAMs are:

=====================================================  =========  =============================================
Gap                                                    um         Holds
=====================================================  =========  =============================================
core edge to a staging column                          20         link port registers, turn of the link pins
inner pin edges of the channel-row buffer              280        centre logic and its wiring
a bank's pin edge to the back of its neighbour         8          row halo and endcap, hold buffers, bus turn
=====================================================  =========  =============================================

The cells of ``u_up_port`` and ``u_dn_port``, the link port registers,
are kept in the 20 um at their end of the strip by an inclusive region.
A sent beat has only 477 ps from its register to the pin (the period
less 510 ps outside and 30 ps of uncertainty), which does not reach
across the strip, while the logic before the register has the whole
period.

The top's cells took about 7,900 um2 after placement with the provisional
abstract, and take 11,700 um2 with the tile's own, after timing repair.
At the placer's density of 60% the centre logic alone needs about 120 um
of the strip, and its wiring spreads further, since the gather and
broadcast buses of all sixteen tiles meet there. With the two halves of
the buffer 120 um or 200 um apart, global routing overflowed over the
inner banks. At 280 um it did not with the provisional abstract. Between
a bank's pins and the next bank, 8 um leave the 1.1 um of row halo and
endcap, the room for hold buffers, and about 6 um in which the bank's 266
signals turn onto M5 and M6.

Each SRAM input needs about five hold buffers at every corner. A soft
placement blockage along each pin edge, past the endcaps, keeps global
placement out of the area that five ``BUFx2_ASAP7_75t_R`` cells an input
take at 70% density, so that hold repair finds room there later:

=====================  ======  ===========
SRAM                   Inputs  Kept, um
=====================  ======  ===========
``fakeram_256x128``    138     0.86
``fakeram_256x64``     74      0.92
``fakeram7_256x32``    42      0.54
=====================  ======  ===========

The channels between tiles have rows for port and repeater cells. A soft
blockage over each channel keeps global placement from filling them with
strip logic, while repair and port buffers can still be legalized into
them. The flow's macro placer adds no halos of its own
(``MACRO_PLACE_HALO`` is 0).

Positions
---------

Positions are the lower left corners of the placed macros, in um from the
die's corner:

=========================================  ===================  ======  =========  =========
Instance                                   Master               Orient  x          y
=========================================  ===================  ======  =========  =========
``u_tile_t0`` to ``u_tile_t7``             ``epc_tile``         R0      1.728      215.460
                                                                        +108.864k
``u_tile_b0`` to ``u_tile_b7``             ``epc_tile``         R180    2.106      3.780
                                                                        +108.864k
``u_gram_staging.u_sram_low.u_ram``        ``fakeram_256x64``   MY      20.540     112.320
``u_gram_staging.u_sram_high.u_ram``       ``fakeram_256x64``   MY      20.540     155.520
``u_chan_buffer.g_bank[0].u_sram.u_ram``   ``fakeram_256x128``  MY      254.036    112.320
``u_chan_buffer.g_bank[1].u_sram.u_ram``   ``fakeram_256x128``  MY      278.714    112.320
``u_chan_buffer.g_bank[2].u_sram.u_ram``   ``fakeram_256x128``  R0      575.478    112.320
``u_chan_buffer.g_bank[3].u_sram.u_ram``   ``fakeram_256x128``  R0      600.156    112.320
``u_chan_buffer.g_bank[4].u_sram.u_ram``   ``fakeram_256x128``  R0      624.888    112.320
``u_eigen_staging.u_sram_low.u_ram``       ``fakeram7_256x32``  R0      841.968    112.320
``u_eigen_staging.u_sram_high.u_ram``      ``fakeram7_256x32``  R0      841.968    155.520
=========================================  ===================  ======  =========  =========

A tile's x grows by the tile pitch of 108.864 um with its column k. The
strip runs from y = 91.26 um to 215.46 um, and the die's centre line is at
x = 435.429 um. The upper SRAM of each staging column stands 1.2 um above
the lower one, where the pins of both meet the M4 tracks. The floorplan step writes the same table to
``macro_placement.txt`` among its reports.

Pins
----

North and south ports cross the tiles on M7, which the tiles leave free,
straight from their port cells in the edge bands. West and east ports
enter the strip on M4 and M6. Groups keep their pins together and in bus
order. A 128-bit bus is placed as four groups of 32 bits, one complex
entry each, because the tiles' scan pins already stand along the north
and south edges and a group must fit between two of them.

==============================================================  =======  ==========================================
Ports                                                           Edge     Place
==============================================================  =======  ==========================================
``up_rx_*``, ``up_rx_credit``                                   west     y 93.26 to 152.90 um
``up_node_ready``, ``up_peer_ready``                            west     y 152.90 to 153.82 um
``up_tx_*``, ``up_tx_credit``                                   west     y 153.82 to 213.46 um
``dn_*``                                                        east     as the upstream link on the west edge
``chan_in_*``                                                   south    x 384.51 to 434.43 um, west of the middle
``prec_out_*``                                                  south    x 436.43 to 486.35 um, east of the middle
``clk``                                                         north    the middle, x 435.41 um
``ahb_*``                                                       north    x 398.72 to 434.43 um, west of ``clk``
``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``test_mode``    north    x 436.43 to 438.35 um, east of ``clk``
``scan_in``, ``scan_out`` bits 0 to 95                          north    over each top-row tile's own scan pin
``scan_in``, ``scan_out`` bits 96 to 191                        south    under each bottom-row tile's own scan pin
``scan_in``, ``scan_out`` bits 192 to 223                       north    within 4 um of the chain's first and last
                                                                         flops
==============================================================  =======  ==========================================

The north and south groups take six M7 tracks (0.384 um) a pin. The top's
own chains are stitched before the pins are placed, so each chain's pins
stand over the part of the strip whose flops it links.

Scan chains
-----------

Every flop of the top is swapped for its scan twin after the floorplan,
and every clock gate takes ``scan_en`` on its test enable, those that
synthesis adds among them. After the first global placement the chains
are stitched by location, one set for each clock. A clock's flops are cut
into as many columns as it has chains, west to east, and each chain
snakes down and up through four narrower columns of its own, so that it
starts and ends at the north side of the strip. The clocks take the scan
ports in the order of their names, ``clk`` on bits 192 to 222 and ``hclk``
on bit 223, and share the 32 ports by their flop counts:

========  =======  ======  ===============
Clock     Flops    Chains  Longest chain
========  =======  ======  ===============
``clk``   16,851   31      544
``hclk``  274      1       274
========  =======  ======  ===============

Stitching by location cannot know the clock tree, which does not exist
yet, and left only 7,640 of the 17,093 links between two flops on one
leaf clock net. Each of the other links joins two leaves whose common
driver lies near the root, and in shift mode nearly all of them needed
hold buffers. ``scan_reorder.tcl`` therefore runs again over every chain
after the tree is built and before timing repair. It keeps each chain's
ports, length, first and last flop, clock and inversion, and visits its
flops leaf net by leaf net in the order of the tree, the nearest flop
next within a leaf. Links longer than 25 um get a buffer beside their
driving flop. In top-route-4, 15,209 of the 17,157 links stay within one
leaf net and 318 links are buffered.

No chain ends on the first stage of a synchronizer, whose output would
then reach a scan port. The tiles' own chains run from their top ports
straight to the tiles' pins in the netlist.

``scan_en`` reaches 17,558 loads, the scan flops, clock gates and the
tiles' pins. It gets a buffer tree by location when the chains are
stitched: a leaf buffer for each 8 um square of loads and a branch buffer
for each 32 um square of leaves, 666 leaves and 107 branches in all. The
tree's buffers are marked to stay, because global placement takes out
every buffer that is free to go, and the flow buffers the net from the
port to the branches.

Power grid
----------

The grid is a mesh on M8 and M9, fed from bumps 50 um apart on each rail,
above M7 straps that cross the tiles and the strip. Its M9 straps are the
block's supply pins.

======  =================================  ========  ==========  ================================================
Layer   Use                                Width um  Pitch um    Placed
======  =================================  ========  ==========  ================================================
M1, M2  rails of every row                 0.018     0.54        on the rows of the strip, channels and edge bands
M5      straps, pairs 0.072 um apart       0.12      6.804       a sixteenth of the tile pitch, a pair in the
                                                                 middle of every channel
M5      straps over the SRAMs              0.12      1.701       a quarter of the strip's pitch
M6      straps, pairs 0.096 um apart       0.288     5.400       about 5.4 um, so that a pair lies in the middle
                                                                 of each edge band
M7      straps, pairs 0.192 um apart       0.544     13.608      an eighth of the tile pitch, a pair over every
                                                                 channel
M8      straps, nets alternating           1.6       12.5        every 6.25 um, VDD through the die's middle
M9      straps, nets alternating           1.6       50          VDD through the die's middle and every 50 um,
                                                                 VSS 25 um beside it
======  =================================  ========  ==========  ================================================

Pitches are those of one net. The tiles carry their supply pins on M6,
horizontally every 5.4 um, and the top's M7 straps land on them wherever
they cross. Each tile sees the same seven M7 pairs, because the M7 pitch
divides the tile pitch. The SRAMs carry their supply pins on M4, and the
denser M5 straps over them land on those pins and rise to the strip's M6.
The rows in a channel reach M7 through the channel's own M5 and M7 pairs
and short M6 pieces between them, and the edge bands through their M6
pair.

The default via arrays break the rule deck's cut spacing above M6, so the
M6 to M7 vias take a cut pitch of 0.08 um and the M8 to M9 vias one of
0.114 um. The platform gives M8 and M9 no resistance, which stops a
power analysis. Any session that analyses the grid must first set them
to the extraction rules' values:
``set_layer_rc -layer M8 -resistance 8.4e-3`` and
``set_layer_rc -layer M9 -resistance 8.9e-3``. The flow's final report
does so in ``flow/scripts/layer_rc.tcl``.

The bumps are taken as a staggered array. VDD bumps stand at
(435.429 + 50 i, 153.360 + 50 j) um and VSS bumps at
(460.429 + 50 i, 178.360 + 50 j) um, the die's centre and half a bump
pitch from it, so that each lies on an M9 strap of its own net. The M9
pattern starts with a VSS strap at x = 10.429 um, west of the first VDD
strap. Without that strap the two Gram staging SRAMs at the west end drew
their ground current from the VSS column 60 um in, and the drop on VSS
reached 2.47% there in run ``top-route-1``. Within the die that gives 85
VDD and 108 VSS bumps whose 16 um pads lie inside it. Sign-off feeds the
grid over its M9 pins unless it is given these bumps as sources, and only
the bumps show the drop that the package gives. The ``[power]`` table of
``signoff/epc_top.toml`` lists them, each as five points 4 um apart along
its strap, the 16 um that its pad covers. ``tclsh scripts/bump_sources.tcl
build/epc_top/final.def`` writes that table for the die of the DEF.

IR drop
-------

The specification allows 3% of static drop on each rail. Since the drops
of the top and of a tile add, the top takes 2% (14 mV at the typical
corner's 0.7 V) and the tile 1% (7 mV). The top's share counts from the
bumps to the tiles' M6 pins, the SRAMs' pins and the rails of the strip.

An SRAM is taken at 5 mW, more than a tile, in a quarter of a tile's area
or less, so the SRAMs set the grid below M6. The M5 straps over them are
four times as dense as in the strip.

The drop of the top was estimated on the placed top, with the placed
tile's abstract. Each tile was taken at 3 mW, each SRAM at the
specification's 5 mW and the strip's cells at 10 mW in proportion to their
area, about 103 mW in all. The bumps fed the grid either as 16 um pads on
the M9 straps or as single points:

======  ===================  ===================
Net     Fed by 16 um pads    Fed at single points
======  ===================  ===================
VDD     1.06%                1.27%
VSS     1.54%                1.94%
======  ===================  ===================

The worst drops are at the staging columns, two SRAMs of 5 mW in 8.4 um
of width at each end of the strip. On VSS it is the Gram staging column at
the west end, whose nearest VSS strap and bumps stand 31 um east of it at
x = 60.2 um. On VDD it is the eigenvector staging column at the east end.
The drop does not move with the power of the tiles or the strip, since
the SRAMs' share is fixed. These figures rest on an abstract and on
assumed powers, so they are estimates. They were taken on the die before its bands
grew by 6 um. Sign-off measures the drop at the
workload's power.

Clock tree
----------

The clock ``clk`` enters at the middle of the north edge and reaches the
registers of the strip, the sixteen tile clock pins and the nine SRAMs.
The tree builder builds the trees of ``clk`` and ``hclk`` from their
ports, with LVT buffers from ``BUFx4`` to ``BUFx24`` and clock wires
estimated as M5. The tiles stay in the tree. Each tile's timing view gives
its own insertion delay as a clock tree path, 219 ps at the slow corner
for a sharp edge, so the tree builder clocks the tile's pin that much
ahead of the strip's registers, and the tile's registers then see the
clock with them. The tile's own tree runs through two levels of clock
gates in LVT buffers up to ``BUFx24`` (``runs/tile-route-3.rst``).

The SRAMs are taken off the clock while the tree is built, because the
tree builder would put them on a tree of their own, clocked apart from the
registers that read and write them. ``top_cts.tcl`` then gives each SRAM
a ``BUFx12f`` of its own. Its input takes the tree net within 150 um
whose arrival, one buffer and one wire later, meets the mean arrival at
the registers. The buffer stands beside that net's driver, so that the
net's other branches see only its input, and the script fits the delay
of the buffer and its wire to the measured arrivals in three rounds.
After the tree, ``cts_repair.tcl`` reads the constraints again, so that
the port budgets count from the built tree's mean arrival, and repairs
setup and hold at both corners with 10 ps of hold in hand.

The specification bounds the insertion delay from ``clk`` to every
register, the tiles' included, to 595 ps at the slow corner, and the skew
over them to 100 ps. The ``clk`` port registers must lie within 50 ps of
the registers' mean arrival. The second ECO round (``make
top-eco-route``) moves the clock cells ahead of only the latest sinks one
flavour faster and the buffers of the earliest SRAM clock pins one
slower. The SRAM clock pins set the skew, because the tree step aims
their buffers with placement parasitics and the extracted wires bring
them in earlier than aimed. The arrivals that result at both corners
stand in the integration notes (section "Clocks").

Routing
-------

Signals route on M2 to M7, clocks on M4 to M7. Global routing takes up to
100 rounds to remove overflow, and the router stops early once every gcell
edge has free tracks. The flow's own repair after global routing is left
out, because it buffers every net into or over a tile against crosstalk,
which no limit asks for: in one run it added 73,000 buffers and an
overflow of 200,000 tracks. ``top_route_repair.tcl`` repairs setup and hold on the
global routes instead and routes the changed nets again.

The two channels at the die's middle, between columns 3 and 4, have no
rows. The north and south ports stand over them, and their buffers,
legalized into those channels, drew about 390 nets into 4.6 um, which
global routing could not pass. ``top_rows.tcl`` removes the rows there
with their end caps, so that the buffers stand in the edge bands and the
strip, and the ports cross the tiles on M7.

=====================================================  ==================
Stage                                                  Result
=====================================================  ==================
global route, first pass                               487 tracks over the
                                                       router's reserve,
                                                       none over the tracks
global route, after repair                             636 over the
                                                       reserve, none over
                                                       the tracks
detailed route                                         0 violations,
                                                       2,157 mm of wire,
                                                       1.24 million vias
=====================================================  ==================

Timing of the routed top with extracted wires, from the flow's own final
report:

=====================================================  ==========  ==========
Slack, ps                                              Slow        Fast
=====================================================  ==========  ==========
setup                                                  -47.2       284.6
hold                                                   4.4         3.0
=====================================================  ==========  ==========

The setup misses (41 endpoints, -706 ps in all) lie inside the CORDIC
unit, between the registers of its first iteration stages, whose logic
depth the RTL sets. ``rst_n``
misses its bound of one period by 7 ps on paths through the reset
synchronizer's test bypass, which cannot occur in the functional mode:
synthesis builds the bypass multiplexer with a consensus term whose
``rst_n`` input the timer cannot see closed when ``test_mode`` is 0.

ECO rounds
----------

Two scripted ECO rounds run on the routed top, each on the database of
the stage before it, so that ``make`` rebuilds them:

* ``make top-eco`` (``top_eco.tcl``) moves cells on the worst setup paths
  to a faster threshold voltage of the same footprint. No wire changes.
* ``make top-eco-route`` (``top_eco_route.tcl``) moves clock cells ahead
  of only the latest sinks to a faster flavour and those ahead of only
  the earliest SRAM clock pins to a slower one, puts a repeater halfway
  along each net within 30 ps of the slew limit and buffers ahead of
  port-fed registers with under 15 ps of hold at FF. The new cells are
  legalised among locked ones, their nets routed again and the rows
  filled again. Its layout is the one that sign-off judges.

``runs/top-eco-1.rst`` and ``runs/top-eco-2.rst`` give the figures
before and after each round.
