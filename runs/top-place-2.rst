top-place-2: the top after pipelining
=====================================

The top re-synthesized from commit ef39f5d and placed with the same
floorplan scripts (``make top-place top-check`` at 346da47).

==============================  ================  ================
Figure                          top-place-1       top-place-2
==============================  ================  ================
cells after synthesis           40,349            45,962
flops                           9,913             13,396
flops behind clock gates        95.4%             96.4%
die                             863.6 x 293.0 um  870.3 x 293.5 um
utilization, macros included    64.8%             65.2%
SLVT share of placed cells      8.6%              6.4%
WNS, TNS at the slow corner     -241.8, -23,247   +57.5 ps, 0
==============================  ================  ================

The worst path is now inside the divider (stage 7 to 8), with 57.5 ps to
spare. The floorplan check passes: tiles R0 above and R180 below, channels
of 4.59 um, nine SRAMs upright in the strip, no pin off its edge, nothing
above M7 but the M8 and M9 supply, and 13,396 scan flops on 32 chains
besides the 192 tile chains.

Timing rests on the tile's placement-stage views and on ideal clocks, so
it is an estimate until the clock trees are built and the levels routed.
Not run: clock tree, routing, sign-off.
