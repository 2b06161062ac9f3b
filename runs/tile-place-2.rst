tile-place-2: the tile with twelve chains and inferred clock gates
==================================================================

After tile-place-1 the tile got twelve scan chains, a core aspect ratio of
0.83 so that the top comes out near 3:1, and synthesis at high effort with
clock gates inferred for every register with a load enable. Made by
``make tile-place`` and ``make tile-check`` at commit 96b8c4e.

==============================  ===========================  ================
Figure                          tile-place-1                 tile-place-2
==============================  ===========================  ================
cells after synthesis           28,435                       29,743
flops                           5,282                        5,562
flops behind clock gates        not measured                 99.9%
die                             109.8 x 79.7 um              104.3 x 86.9 um
utilization                     59.9%                        59.9%
SLVT share of cells             6.2%                         9.3%
WNS, TNS at the slow corner     -12.7 ps, -12.7 ps           +43.2 ps, 0
longest chain                   661 flops                    464 flops
==============================  ===========================  ================

The worst path now runs from ``ring_out_data_q[54]`` to the ``scan_out[8]``
port with 43 ps to spare, and the next from the ``bcast_op[0]`` port to
the root clock gate's enable flop with 49 ps.

A first version of this run, at commit 346da47, read +19.0 ps at 58.0%
utilization, but its setup repair and the floorplan step's own repair ran
without the dont-use list and left 2,439 barred cells (``*xp*`` and
``*x1p*``, among them HB1xp67 delay cells) in the tile. Commit 96b8c4e
sets the list in both steps; the figures above are from that placement,
which holds no barred cell. The floorplan check passes every
item. The abstract and the three timing views for the top were written
from this placement, each corner in a session of its own.

Not run: clock tree, routing. Equivalence of this netlist is run by CI.
