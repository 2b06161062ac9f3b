top-route-3: the top on the faster tile, with scan chains reordered by leaf clock net
=====================================================================================

The top was built again from synthesis to its second ECO round on the
tile of ``runs/tile-route-3.rst``, in a scratch clone of commit 9aca155,
on 8 threads. It closes the insertion delay and takes most of the top's
hold buffers away at their cause.

Insertion delay
---------------

This is the fourth attempt at the specification's 595 ps, and the first
that changes the structure of a tree rather than the flavour of cells on
the top's own tree:

======  =========================================================  ==============  ==============  ===========
Try     Change                                                     Midway, ps      Late, ps        Skew, ps
======  =========================================================  ==============  ==============  ===========
1       top's tree in LVT up to BUFx24, M5 clock wires             593             (not read)      67
        (top-route-1)
2       faster flavours on the branches of the latest sinks        585.4           623.8           88.5
        (top-eco-2)
3       a faster flavour on the whole top tree (not taken)         (not read)      (not read)      118.8
4       the tile's tree with fewer, stronger LVT stages, and the   497.7           535.7           93.1
        scan chains reordered (this run)
======  =========================================================  ==============  ==============  ===========

The top's tree builder clocks each tile's pin ahead of the strip's
registers by the insertion delay in the tile's timing view, which fell
from 294.6 to 215.3 ps. The whole tree moved earlier with it:

==========================================  ================  ================
Slow corner, extracted, ps                  top-eco-2         top-route-3
==========================================  ================  ================
strip's registers, least to most            537.0 to 585.4    454.8 to 497.7
tile pins, least to most                    256.0 to 293.7    268.3 to 282.1
SRAM clock pins, least to most              496.9 to 562.0    404.5 to 472.2
insertion delay, midway (clock check)       585.4             497.7
insertion delay, late (clock check)         623.8             535.7
skew over all sinks (limit 100)             88.5              93.1
port registers off their mean (limit 50)    22.8              18.1
==========================================  ================  ================

``make clock-check`` passes. Its skew is set by the SRAM clock pins,
which the extracted wires bring in about 70 ps earlier than the tree step
aimed them with placement parasitics (404.5 against the registers' mean
of 480). The second ECO round slowed the five earliest SRAM clock
buffers by a flavour, which left 6.9 ps to the skew limit. The round's
bounds now count from the mean arrival (commit 0956d2d), because they
had been set as times for the old tree.

Hold buffers by class
---------------------

``flow/scripts/hold_classes.tcl`` sorts the endpoints under the 10 ps
hold margin, and the hold buffers of a routed database, by the class of
their worst path. Before repair, on top-eco-2's tree with its hold
buffers taken out (FF, placement parasitics):

===============  =========  =========  ================  ==================
Class            Endpoints  Worst, ps  Apart (no common  Clock path below
                                       leaf or gate)     the common point
===============  =========  =========  ================  ==================
scan shift       2,628      -45.9      2,618             46%
pipeline         761        -33.8      761               75%
tile pins        340        -39.9      327               68%
port input       269        -48.3      (ports)           -
SRAM pins        158        -32.5      158               48%
port output      5          -1.3       (ports)           -
===============  =========  =========  ================  ==================

The scan chains were stitched by location before the tree existed, so
only 7,640 of 17,093 links stayed within one leaf clock net, and every
failing scan link joined two leaves whose common driver sat near the
root. ``flow/scripts/scan_reorder.tcl`` now runs after the tree and
before repair. It walks each chain's flops leaf net by leaf net, in the
tree's order, keeps each chain's ports, length, flops, clock and
inversion, and buffers the 331 links longer than 25 um. In this run
15,049 of 17,093 links stay within one leaf net, and the scan class fell
to 104 endpoints at FF on the same test database (2,628 before).

Hold buffers in the final layout, at FF with extracted wires:

=============  ===========  =======================  ================================
Class          top-eco-2    tile tree only (trial)   tile tree and reorder (this run)
=============  ===========  =======================  ================================
scan shift     7,919        6,873                    424
pipeline       5,539        2,836                    2,886
tile pins      3,526        559                      604
port input     2,149        1,370                    1,397
SRAM pins      703          579                      524
port output    644          134                      393
all            20,484       12,355                   6,231
=============  ===========  =======================  ================================

The faster tile tree alone took most of the tile-pin and pipeline
classes with it. The tree is 85 ps shorter, so the derated part of every
clock path below the common point shrank with it, but the paths of those
two classes were not examined one by one. The pipeline paths that remain join registers on different branches,
three quarters of whose clock paths lie below the common point. At the
fast corner about 230 ps of clock path then carries the 5% early and
late derates apart, some 20 ps, which a short path between neighbouring
stages cannot cover. Placing such stages on one branch would remove it,
and was not tried; the repair covers them. The port-input class remains: the budgets allow an input to change
at the mean clock arrival, and the port registers sit up to 18 ps after
it. Those buffers stay, as the budgets stand.

Timing
------

==========================================  ================  ================
Flat timing, both levels (``make``           top-eco-2         top-route-3
flat-timing)
==========================================  ================  ================
slow, setup / hold                          +20.3 / +5.7      +33.2 / +31.6
fast, setup / hold                          +280.0 / +0.2     +296.7 / +6.8
flow's own report after the ECO, slow setup +20.3             +47.9
global route overflow, tracks               4,874             3,310
detailed route                              0 violations      0 violations
design area                                 170,585 um2       169,085 um2
==========================================  ================  ================

The global route again left an overflow, spread over the die, which the
detailed router cleared. The second ECO round swapped 54 clock cells,
added 2 repeaters and 11 hold buffers, and routed them with no violation.

The sign-off of this layout, with one port buffer more, is in the
release run (``runs/release-1.rst``).
Not checked here: the scan reorder changes each chain's order, so test
patterns written for the earlier order do not apply.
