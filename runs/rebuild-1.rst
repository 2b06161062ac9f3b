rebuild-1: both levels from a clean checkout
============================================

``make tile top-eco-route``, the build stage of ``make signoff``, ran in a
fresh clone of commit 4bf9e4f with an empty ``build/`` folder, on 8 threads
for the layout tools. It took 16 minutes 42 seconds from synthesis of the
tile to the second ECO of the top.

Its results were compared with those that the sign-off runs judged
(tile-route-2 in ``build/epc_tile`` and top-eco-2 in
``build/epc_top_r3``):

==============================  ==============================================
File                            Comparison
==============================  ==============================================
tile ``final.def``              byte for byte the same
tile ``epc_tile.lef``           byte for byte the same
tile ``epc_tile_slow.lib``      byte for byte the same
tile ``final.gds``              the same records; 249 structure and library
                                headers differ in their creation dates alone
top ``final.def``, ``eco.def``  byte for byte the same
top ``eco_route.def``           byte for byte the same
top ``eco_route.v``             byte for byte the same
top ``eco_route.gds``           the same records; 318 headers differ in their
                                creation dates alone
==============================  ==============================================

The flow's own reports of the rebuilt levels gave the same figures as the
recorded runs: tile setup +7.5 ps and hold +18.3 ps at SS, hold +11.2 ps at
FF; top setup +20.3 ps and hold +5.7 ps at SS, hold +0.2 ps at FF, clock
insertion 585.4 ps midway.

make signoff
------------

``make signoff`` then ran in the same clone (commit 7e6bd14, which gives
each sign-off run 14 cores). Its build stage found every stage up to
date, and both sign-off runs passed on the rebuilt folder::

   SIGNOFF PASS epc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS epc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable there because the clone has no lock
beside it. The top's run took 110 minutes, its DRC 6,564 s of it. The
project's own checks, the last step of the target, were still running
when this record was written, and have no result here; they were run on
the recorded files, which the table shows to be the same layouts
(``runs/top-eco-2.rst``).
