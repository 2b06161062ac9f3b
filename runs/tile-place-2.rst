tile-place-2: the tile with twelve chains and inferred clock gates
==================================================================

After tile-place-1 the tile got twelve scan chains, a core aspect ratio of
0.83 so that the top comes out near 3:1, and synthesis at high effort with
clock gates inferred for every register with a load enable. Made by
``make tile-place`` and ``make tile-check`` at commit 346da47.

==============================  ===========================  ================
Figure                          tile-place-1                 tile-place-2
==============================  ===========================  ================
cells after synthesis           28,435                       29,743
flops                           5,282                        5,562
flops behind clock gates        not measured                 99.9%
die                             109.8 x 79.7 um              104.3 x 86.9 um
utilization                     59.9%                        58.0%
SLVT share of cells             6.2%                         7.4%
WNS, TNS at the slow corner     -12.7 ps, -12.7 ps           +19.0 ps, 0
longest chain                   661 flops                    464 flops
==============================  ===========================  ================

The worst path now runs from the ``bcast_op[0]`` port to the root clock
gate's enable flop, with 19 ps to spare. The floorplan check passes every
item. The abstract and the three timing views for the top were written
from this placement, each corner in a session of its own.

Not run: clock tree, routing. Equivalence of this netlist is run by CI.
