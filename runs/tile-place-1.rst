tile-place-1: first placement of the tile
=========================================

The tile went through synthesis, floorplan, scan-flop swap, global
placement, chain stitching and detailed placement on the RTL of 17:02
(committed as 5035e29 later, with small changes). Made by ``make tile-place``
with ``SCAN_MAX_LENGTH=700`` on the command line, because the flops did not
fit the chains.

=================================  ===============================
Figure                             Value
=================================  ===============================
cells after synthesis              28,435 (plan 23,000)
flops                              5,282
die, core                          109.78 x 79.65 um, 107.62 x 77.49 um
utilization (cells and taps)       59.9%, target 58 +-2
Vt mix                             RVT 78.0%, LVT 15.8%, SLVT 6.2%
WNS, TNS at the slow corner        -12.7 ps, -12.7 ps (one endpoint)
hold at the fast corner            +5.3 ps
chains                             8 of 655 to 661 flops, limit 550
=================================  ===============================

The worst path ran from the ``pair_in_valid`` port to the root clock-gate
enable flop through five gates. The floorplan check failed only on chain
length::

   chains  FAIL  chain 0: 661 flops from scan_in[0] to scan_out[0], at most 550

Two decisions followed. The tile's 5,282 flops need at least ten chains of
550, so every tile now has twelve chains and the top 224 scan ports. The
tile's cell count is 24% above the plan, and with ``MAC_UNITS`` = 1 the
tail would take about 15,000 cycles against 11,000, so two MAC units stay
and the planned size is corrected in the documents instead. The die came
out 3.5:1 with the planned tile aspect, so the tile's core aspect ratio
was raised from 0.72 to 0.83 to bring the top to about 3:1.

Not run: clock tree, routing, equivalence (run later on the same
netlist: equal).
