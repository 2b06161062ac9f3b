top-eco-1: threshold-voltage ECO on the routed top
===================================================

The routed top of run B in top-route-1 missed setup at the slow corner.
Sign-off gave -37.4 ps on 34 of 41,178 endpoints, and the flow's own
extracted timing gave -47.2 ps on 41. Of these 41, 37 lie in the CORDIC
unit, 2 in the divider and 2 on the bound of one period from ``rst_n``
to the port registers of the downstream link::

   -47.2 ps  u_sequencer.u_cordic.iteration[1].stage.out_directions[4]
             -> iteration[2].stage.out_x[11]
    -7.1 ps  rst_n -> u_dn_port.tx_credit_q

A CORDIC stage holds two dependent 20-bit add/subtract iterations, and
most cells on its worst paths were regular or low Vt, the full adders of
the carry chains above all. The reset bound runs through a chain of
twelve buffers that were SLVT already, so only its capturing registers
had a faster flavour left.

Fix
---

``make top-eco`` swaps cells on the routed database for a faster flavour
of the same footprint (``flow/scripts/top_eco.tcl``). A session at the
slow corner reads the final layout's parasitics, and in each round moves
the slowest combinational cell on the worst path to every endpoint under
20 ps one flavour faster (R to L, L to SL). Launching registers are left
alone, because their clock-to-output time sets every hold path from them.
An endpoint whose path has no slower cell left and that still fails gets
a faster capturing register instead. A second session applies the swaps
at the fast corner with its own parasitics and would take back any swap
on a hold path that misses. None did. The flow's final report and GDS
merge then run on the result as a flow variant of their own, and the
DEF, netlist and parasitics are written again from the new database.

A first version of the script also swapped a buffer of the clock tree,
because its walk back along a path ran on past the launching register
into the clock network. The walk now stops at the startpoint, and the
figures below come from that version.

The swaps need no new placement or routing. The ECO's DEF equals the
final DEF once the Vt suffix of every master is removed, so no cell
moved and no wire changed. No cell was upsized.

==========================================  ============  ============
Figure (flow, extracted wires)              final         ECO
==========================================  ============  ============
setup WNS, slow corner (ps)                 -47.2         +1.3
setup TNS, slow corner (ps)                 -705.9        0
failing endpoints, slow corner              41            0
worst clk endpoint, slow corner (ps)        -47.2         +20.0
hold WNS, slow corner (ps)                  4.4           4.4
setup WNS, fast corner (ps)                 284.6         284.6
hold WNS, fast corner (ps)                  3.0           3.0
cells swapped                               -             179
SLVT share of standard cells                3.0%          3.1%
clk insertion, tiles included (ps)          592.6         592.6
==========================================  ============  ============

Of the 179 swaps, 129 went from R to L, 42 from L to SL and 8 from R to
SL. 177 are combinational cells (58 of them FAx1), and 2 are the port
registers ``u_dn_port.tx_credit_q`` (to SL) and ``u_dn_port.node_ready_q``
(to L). The clock tree is unchanged, and so are its figures at both
corners.

Sign-off
--------

``signoff run signoff/epc_top.toml --only slack,clocks,electrical,parasitics``
on the ECO's DEF and GDS::

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        35 of 36 items passed
     fail setup/func/SS: -0.012504 ns (at least 0), rst_n to u_dn_port.tx_credit_q$_DFF_P_/D;
          9 of 41178 endpoints miss, by 0.03717 ns in all

The clocks check had not ended 40 minutes into the run, when this record
was written, so it counts as not passed here.

The CORDIC unit and the divider now pass at sign-off, with 26.2 ps of
setup slack on their worst path (``iteration[2].stage.out_pass[0]`` to
``iteration[3].stage.out_z[16]``). Hold in the functional mode is 3.2,
4.8 and 3.1 ps at SS, TT and FF.

Every endpoint that still misses lies on the bound from ``rst_n``. The
worst four are::

   -12.5 ps  rst_n -> u_dn_port.tx_credit_q (SLVT register)
    -9.9 ps  rst_n -> u_dn_port.tx_valid_q
    -8.2 ps  rst_n -> u_dn_port.peer_ready_q
    -1.7 ps  rst_n -> u_up_rx_slice.select_q[1]

The flow gives these paths 2.2 ps and more, sign-off about 15 ps less.
The bound is shorter than it looks. The input delay of ``rst_n`` takes
its reference from a register's clock pin, so the path starts about
595 ps after the clock edge, while the bound of one period is counted
from the edge. About 420 ps are left for a path that crosses the die
from the middle of the north edge to the east edge (about 510 um), and
it already runs through SLVT buffers alone. A swap cannot close it. It
needs either constraints that start the bound at the port, or an ECO
that resizes or rebuffers the reset tree, with incremental placement and
routing. Neither was done here.

Not run or not checked
----------------------

Only the slack, clocks, electrical and parasitics checks of sign-off were
run on the ECO. DRC, LVS, antennas and the drop of the power grid were
not run on its GDS, and the flat timing, power and equivalence checks
were not run on its netlist. ``make top-eco`` times hold at the slow
and fast corners only. The same script, run by hand with the typical
libraries and the same parasitics, gave 5.6 ps of hold before and after
the swaps. The ECO's typical parasitics are a copy of the slow ones,
because the platform has one set of extraction rules. The rise in
leakage from the swaps was not measured.
