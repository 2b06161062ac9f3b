top-route-4: the top laid out anew with the strip's two mends
=============================================================

Release 1.3 mends two faults of the strip controller (design review R34
and R35, commit f0c9bd5): complete slots that the Gram messages have
passed by are freed, and the role of a subband is copied when it starts.
The tile's RTL is unchanged. ``make tile top-eco-route`` built both levels
from an empty ``build/`` in the working checkout on 8 threads, in about
20 minutes. The tile's layout came out byte for byte as in release 1.2
(``final.def`` ef2325b7a01d2b6c, ``final.v`` 9c9171eebc95cdb1,
``epc_tile.lef`` fd7078b28350b6b9, the first 16 hex digits of SHA-256).

Size and scan
-------------

The mends add 64 flops to the top: the 18 two-bit role copies, the 18-bit
mask and 5-bit number of the passed-by rule, and six control flops. A
first try that also copied SIGMA2 for every slot added 640 flops, and the
scan stitch stopped: the clock domain of ``clk`` then needed 32 chains of
at most 550 flops, and with the one chain of ``hclk`` the top's 32 chain
ports were too few. SIGMA2 needs no copy, because only the tail job,
which starts its subband, uses it, so the copy was dropped.

=================================  ===============  ===============
Figure                             release 1.2      this run
=================================  ===============  ===============
top cells after synthesis          52,943           54,396
top scan flops                     17,125           17,189
top chains of ``clk``, longest     544              546 (limit 550)
chain of ``hclk``                  274              274
=================================  ===============  ===============

The ECO's hold buffer at a tile pin
-----------------------------------

After the second ECO round, timing of the top with the tiles' views read
one failing endpoint at the slow corner::

   Startpoint: scan_in[59] (input port clocked by clk)
   Endpoint: u_tile_t4 (rising edge-triggered flip-flop clocked by clk)
        1   23.4  191.3   89.3 1010.7 ^ input2480/Y (BUFx2_ASAP7_75t_R)
        1   30.5  248.6  183.8 1194.5 ^ eco_hold1944823/Y (BUFx2_ASAP7_75t_R)
                 266.2   37.0 1231.4 ^ u_tile_t4/scan_in[11] (epc_tile)
                              -28.9   slack (VIOLATED)

The round puts the hold buffers of a port-fed input at the location of
the load's instance. For a tile pin that is the tile's lower left corner,
up to 100 um from the pin, so the buffer drove a long net. The round now
places them at the centre of the tile's pin (commit 392215c). The run
was repeated from the first ECO's database with that change.

Figures
-------

At the slow corner with extracted wires and the tiles' views, from the
flow's reports:

=====================================  ==========  ==========  ===========  ==============
Stage                                  Setup, ps   Hold SS     Hold FF      Insertion, ps
=====================================  ==========  ==========  ===========  ==============
global route (estimated wires)         +62.0       +28.1       +10.5        584.8
final                                  +68.3       +13.1       +7.4         502.3
second ECO, before the fix             -28.9       +27.7       +7.4         494.9
second ECO, pin-placed hold buffers    +68.3       +27.7       +7.4         494.9
=====================================  ==========  ==========  ===========  ==============

Global routing ended with an overflow of 9,436 tracks on 8,689 gcell
edges, none of them short of tracks, and detailed routing and the ECO's
incremental routing ended with 0 violations. The second round swapped 25
clock cells, added one port buffer and 32 hold buffers.

``signoff run --only slack,electrical`` on this layout passed both groups
(36 and 13 items). ``make clock-check`` at both corners, flat through the
tiles:

==============================================  ==========  ==========
Figure                                          Slow        Fast
==============================================  ==========  ==========
insertion delay, latest late (limit 595)        532.5       343.0
skew over all sinks (limit 100)                 87.3        50.5
port registers from their mean (limit 50)       16.9        13.8
==============================================  ==========  ==========

The whole sign-off of this layout is run ``signoff-7``.
