top-place-2: the top after pipelining
=====================================

The top re-synthesized from commit ef39f5d and placed with the same
floorplan scripts (``make top-place top-check`` at 96b8c4e, which bars
the flow's dont-use cells in every repair step; a first version at
346da47 read +57.5 ps with barred cells in the netlist).

==============================  ================  ================
Figure                          top-place-1       top-place-2
==============================  ================  ================
cells after synthesis           40,349            45,962
flops                           9,913             13,396
flops behind clock gates        95.4%             96.4%
die                             863.6 x 293.0 um  870.3 x 293.5 um
utilization, macros included    64.8%             65.3%
SLVT share of placed cells      8.6%              4.6%
WNS, TNS at the slow corner     -241.8, -23,247   +63.3 ps, 0
==============================  ================  ================

The worst path is now inside the CORDIC unit (iteration stage 7 to the s
product, 22 logic cells), with 63.3 ps to spare. The floorplan check passes: tiles R0 above and R180 below, channels
of 4.59 um, nine SRAMs upright in the strip, no pin off its edge, nothing
above M7 but the M8 and M9 supply, and 13,396 scan flops on 32 chains
besides the 192 tile chains.

Timing rests on the tile's placement-stage views and on ideal clocks, so
it is an estimate until the clock trees are built and the levels routed.
A global route of this placement, outside the flow, gave an overflow of
2,418 tracks (at most 5 on one edge, mostly on M6 beside channel-row bank
2) and, with its wires, timing far worse than placement shows::

   -330 ps  u_gram_staging.u_out_skid.skid_valid_q -> out_data_q[*]
   -210 ps  u_up_skid.out_data_q -> u_up_port.tx_data_q
   -149 ps  g_gather[3] word -> u_sequencer.u_gather.data
   -133 ps  channel-row bank 0 read data -> u_chan_buffer.row_data_q

These paths still cross the strip in one cycle and need more pipelining in
the RTL before the clock tree. Not run: clock tree, routing, sign-off.
