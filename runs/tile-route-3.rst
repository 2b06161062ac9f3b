tile-route-3: the tile's clock tree in LVT buffers up to BUFx24
================================================================

The top's insertion delay read 585.4 ps midway and 623.8 ps late with the
5% derate (``make clock-check`` on top-eco-2), against the
specification's 595 ps. Three attempts had changed cell flavours on the
top's own tree (``runs/top-eco-2.rst``). Of the 585 ps, the tile's own
tree took about 295 ps, so this run went to the tile.

Cause
-----

The tile's tree ran from its clock pin through the root clock gate and a
second level of clock gates (66 of them, spread over the whole tile) to
5,562 registers, in RVT buffers of at most ``BUFx12f``. A path to the
latest register had nine stages, each of 28 to 44 ps at the slow corner
(``report_checks -format full_clock_expanded`` on tile-route-2)::

    clkbuf_0_clk/Y (BUFx6f_ASAP7_75t_R)                 44.2   70.8
    root_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)            28.9   99.6
    clkbuf_0__05580_/Y (BUFx12f_ASAP7_75t_R)            41.4  141.1
    clkbuf_leaf_0__05580_/Y (BUFx6f_ASAP7_75t_R)        42.6  183.6
    unit[1].mac.unit_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R) 28.1 211.7
    clkbuf_0__05600_/Y (BUFx12f_ASAP7_75t_R)            35.1  246.8
    clkbuf_2_4__f__05600_/Y (BUFx12f_ASAP7_75t_R)       40.1  286.9
    clkbuf_leaf_24__05600_/Y (BUFx12f_ASAP7_75t_R)      42.2  329.1

The tree from the root gate to the inner gates spans the tile with two or
three stages, and each inner gate's own tree adds two or three more. The
clock gates and their depth are fixed by the frozen RTL, so the fix was
the buffers: stronger ones from the root gate to the inner gates take a
stage out, and LVT ones are faster in every stage. The tree was rebuilt on
the placed tile of tile-route-2 with four buffer lists, each in a session
of its own, and timed with placement parasitics:

======================================  ===========  ==============  ===============
Clock buffers                           Mean, ps     Late most, ps   Clock buffers
======================================  ===========  ==============  ===============
RVT, BUFx4 to BUFx12f (tile-route-2)    311.4        349.2           399
RVT, BUFx4 to BUFx24                    283.7        319.1           365
LVT, BUFx4 to BUFx12f                   255.2        284.5           365
LVT, BUFx4 to BUFx24                    235.6        264.0           322
======================================  ===========  ==============  ===============

Turning on sink clustering or level balancing left the RVT tree as it
was. LVT clock gates were not tried, because the gates come from the
RTL's wrapper and would differ from it by cell name.

Result
------

``flow/epc_tile/config.mk`` now gives the tree LVT buffers up to
``BUFx24`` (commit 6041280). The tile was built again from synthesis to
its views in a scratch clone of that commit, on 8 threads, in 5 minutes
55 seconds:

=======================================  ==============  ==============
Tile, extracted                          tile-route-2    tile-route-3
=======================================  ==============  ==============
setup, slow                              +7.5 ps         +16.7 ps
hold, slow / fast                        +18.3 / +11.2   +30.9 / +13.1
clock arrival, slow, mean                307.7 ps        233.3 ps
clock arrival, fast, mean                156.5 ps        126.5 ps
spread, slow                             22.6 ps         17.9 ps
insertion in the slow view (20 ps edge)  294.6 ps        215.3 ps
design area                              5,488 um2       5,452 um2
detailed route                           0 violations    0 violations
=======================================  ==============  ==============

The faster tree costs leakage in about 320 clock buffers a tile. The
power check of the release run (``runs/release-1.rst``) gives the
figures with it. The top built on this tile is ``runs/top-route-3.rst``.
