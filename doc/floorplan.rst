Floorplan
=========

The top is a block of about 735 x 245 um. Two rows of eight tiles face a
strip of top logic and SRAMs that runs along its middle. The top row,
``t0`` to ``t7`` from west to east, stands in orientation R0 with its pin
edge to the south. The bottom row, ``b0`` to ``b7``, is turned by R180, so
that its pin edge faces north and ``t_k`` stands exactly over ``b_k``.
Every tile-to-tile and tile-to-strip connection therefore leaves a tile at
its strip-facing edge, and a hop between neighbours crosses one channel.

Three scripts build the floorplan as hooks of the layout flow, and
``flow/epc_top/layout.mk`` sets them:

====================================  ==========================  ============================================
Script                                Hook                        Work
====================================  ==========================  ============================================
``flow/scripts/top_floorplan.tcl``    ``POST_FLOORPLAN_TCL``      scan flops, die and core, macros, blockages
``flow/scripts/top_pdn.tcl``          ``PDN_TCL``                 power grid
``flow/scripts/top_pins.tcl``         ``PRE_IO_PLACEMENT_TCL``    pin sides and groups
====================================  ==========================  ============================================

The scripts find the tiles and SRAMs by their masters and instance names,
and read every size from the abstracts. The figures in this guide come
from a provisional tile abstract of 88.0 x 63.0 um with its pins where the
tile's pin script puts them, so they are estimates until the tile's own
abstract replaces it. The scripts then recompute all of them.

Outline
-------

The width is set by the tile rows. A channel must be at least 4 um wide.
It is widened to 4.16 um, so that the tile pitch of 92.16 um is a whole
number of M3, M5 and M7 track pitches (0.576 um). Every tile then meets
the routing tracks and the top's supply straps in the same way. The core
stands two rows (0.54 um) inside the die, room enough for the pins. The
first tile starts 0.036 um into the core, on the track period, and the
core keeps one period spare at the east end, because a tile turned by
R180 lands 8 nm further east to keep its pins on the tracks.

=======================================================  ==========
Width                                                    um
=======================================================  ==========
first tile offset                                        0.036
eight tiles                                              704.000
seven channels of 4.16 um                                29.120
spare period                                             0.576
core, rounded up to whole sites                          733.752
die, with two margins of 0.54 um                         734.832
=======================================================  ==========

The height is set by the tile rows and the strip. Eight rows (2.16 um)
along the north and south edges take the port cells of the pins there, and
rows stop 1 um short of every macro.

=======================================================  ==========
Height                                                   um
=======================================================  ==========
two edge bands of eight rows                             4.32
two row halos between the edge bands and the tiles       2.00
two tile rows                                            126.00
strip of an 84 um bank and two bands of 14 um            112.00
core, rounded up to whole rows                           244.35
die, with two margins of 0.54 um                         245.43
=======================================================  ==========

The tile rows run to within 0.6 um of the west and east edges. The link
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
free tracks, of which the router fills about three quarters. The other 600
wires need about 17 um of M2, M4 and M6 in the bands. The bands are 14 um
each, because the tiles' interface logic in the same rows takes part of
their wiring. Global routing of a first placement with the provisional
abstract overflowed over the banks with 10 um bands and was clear with
14 um.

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
84 um column, low half below, and so are the two 256x32 macros of
eigenvector staging.

The gaps beside the SRAMs are:

=====================================================  =========  =============================================
Gap                                                    um         Holds
=====================================================  =========  =============================================
core edge to a staging column                          20         link port registers, turn of the link pins
inner pin edges of the channel-row buffer              280        centre logic and its wiring
a bank's pin edge to the back of its neighbour         8          row halo and endcap, hold buffers, bus turn
=====================================================  =========  =============================================

The top's cells take about 7,900 um2 after placement. At the placer's
density of 60% the centre logic alone needs about 120 um of the strip, and
its wiring spreads further, since the gather and broadcast buses of all
sixteen tiles meet there. With the two halves of the buffer 120 um or 200
um apart, global routing overflowed over the inner banks. At 280 um it did
not. Between a bank's pins and the next bank, 8 um leave the 1.1 um of row
halo and endcap, the room for hold buffers, and about 6 um in which the
bank's 266 signals turn onto M5 and M6.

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
``u_tile_t0`` to ``u_tile_t7``             ``epc_tile``         R0      0.576      178.730
                                                                        + 92.16 k
``u_tile_b0`` to ``u_tile_b7``             ``epc_tile``         R180    0.584      3.700
                                                                        + 92.16 k
``u_gram_staging.u_sram_low.u_ram``        ``fakeram_256x64``   MY      20.540     80.736
``u_gram_staging.u_sram_high.u_ram``       ``fakeram_256x64``   MY      20.540     122.736
``u_chan_buffer.g_bank[0].u_sram.u_ram``   ``fakeram_256x128``  MY      185.976    80.736
``u_chan_buffer.g_bank[1].u_sram.u_ram``   ``fakeram_256x128``  MY      210.696    80.736
``u_chan_buffer.g_bank[2].u_sram.u_ram``   ``fakeram_256x128``  R0      507.416    80.736
``u_chan_buffer.g_bank[3].u_sram.u_ram``   ``fakeram_256x128``  R0      532.136    80.736
``u_chan_buffer.g_bank[4].u_sram.u_ram``   ``fakeram_256x128``  R0      556.856    80.736
``u_eigen_staging.u_sram_low.u_ram``       ``fakeram7_256x32``  R0      705.932    80.736
``u_eigen_staging.u_sram_high.u_ram``      ``fakeram7_256x32``  R0      705.932    122.736
=========================================  ===================  ======  =========  =========

A tile's x grows by the tile pitch of 92.16 um with its column k. The
strip runs from y = 66.70 um to 178.73 um, and the die's centre line is at
x = 367.416 um. The floorplan step writes the same table to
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
``up_rx_*``, ``up_rx_credit``                                   west     y 68.70 to 122.30 um
``up_node_ready``, ``up_peer_ready``                            west     y 122.30 to 123.13 um
``up_tx_*``, ``up_tx_credit``                                   west     y 123.13 to 176.73 um
``dn_*``                                                        east     as the upstream link on the west edge
``chan_in_*``                                                   south    x 316.50 to 366.42 um, west of the middle
``prec_out_*``                                                  south    x 368.42 to 418.34 um, east of the middle
``clk``                                                         north    the middle, x 367.42 um
``ahb_*``                                                       north    x 330.70 to 366.42 um, west of ``clk``
``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``test_mode``    north    x 368.42 to 370.34 um, east of ``clk``
``scan_in``, ``scan_out`` bits 0 to 63                          north    over each top-row tile's own scan pin
``scan_in``, ``scan_out`` bits 64 to 127                        south    under each bottom-row tile's own scan pin
``scan_in``, ``scan_out`` bits 128 to 151                       north    chain c in the c-th of 24 equal stretches
==============================================================  =======  ==========================================

The north and south groups take six M7 tracks (0.384 um) a pin. The top's
own chains are stitched by location from west to east, so each chain's
pins stand over the part of the strip whose flops it links.

Power grid
----------

The grid is a mesh on M8 and M9, fed from bumps 50 um apart on each rail,
above M7 straps that cross the tiles and the strip. Its M9 straps are the
block's supply pins.

======  =================================  ========  ==========  ================================================
Layer   Use                                Width um  Pitch um    Placed
======  =================================  ========  ==========  ================================================
M1, M2  rails of every row                 0.018     0.54        on the rows of the strip, channels and edge bands
M5      straps, pairs 0.072 um apart       0.12      5.76        a sixteenth of the tile pitch, a pair in the
                                                                 middle of every channel
M5      straps over the SRAMs              0.12      1.44        a quarter of the strip's pitch
M6      straps, pairs 0.096 um apart       0.288     5.382       about 5.4 um, so that a pair lies in the middle
                                                                 of each edge band
M7      straps, pairs 0.192 um apart       0.544     11.52       an eighth of the tile pitch, a pair over every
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
power analysis. Any session that analyses the grid, the flow's final
report among them, must first set them to the extraction rules' values:
``set_layer_rc -layer M8 -resistance 8.4e-3`` and
``set_layer_rc -layer M9 -resistance 8.9e-3``.

The bumps are taken as a staggered array. VDD bumps stand at
(367.416 + 50 i, 122.715 + 50 j) um and VSS bumps at
(392.416 + 50 i, 147.715 + 50 j) um, so that each lies on an M9 strap of its
own net. Within the die that gives 75 VDD and 56 VSS bumps. Sign-off feeds
the grid over its M9 pins unless it is given these bumps as sources, and
only the bumps show the drop that the package gives.

IR drop
-------

The specification allows 3% of static drop on each rail. Since the drops
of the top and of a tile add, the top takes 2% (14 mV at the typical
corner's 0.7 V) and the tile 1% (7 mV). The top's share counts from the
bumps to the tiles' M6 pins, the SRAMs' pins and the rails of the strip.

An SRAM is taken at 5 mW, more than a tile, in a quarter of a tile's area
or less, so the SRAMs set the grid below M6. The M5 straps over them are
four times as dense as in the strip.

The drop of the top was estimated on the placed floorplan with the
provisional abstract. Each tile was taken at 3 mW, each SRAM at the
specification's 5 mW and the strip's cells at 10 mW in proportion to their
area, about 103 mW in all. The bumps fed the grid either as 16 um pads on
the M9 straps or as single points:

======  ===================  ===================
Net     Fed by 16 um pads    Fed at single points
======  ===================  ===================
VDD     0.76%                0.92%
VSS     1.23%                1.65%
======  ===================  ===================

The worst drop is at the eigenvector staging column, two SRAMs of 5 mW in
8.4 um of width, on VSS, whose nearest bumps are 18 um away, where VDD has
one within 7 um. It does not move with the power of the tiles or the
strip, since the SRAMs' share is fixed. These figures rest on an abstract
and on assumed powers, so they are estimates. Sign-off measures the drop
at the workload's power.
