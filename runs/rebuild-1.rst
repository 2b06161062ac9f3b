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

The rest of ``make signoff``, the two sign-off runs and the project's own
checks, was not run on the rebuilt folder. Both sign-off runs and the
checks were run on the recorded files, which the table shows to be the
same layouts (tile-signoff-2, top-signoff-2 and ``runs/top-eco-2.rst``).
