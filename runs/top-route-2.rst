top-route-2: the top of the frozen RTL with the west VSS strap
===============================================================

The top was built again from synthesis to GDS on the frozen RTL (commit
f75a442, whose reset synchronizer builds its bypass from kit cells) and
the grid of commit 05a854b, whose M9 pattern starts with a VSS strap at
the west end. The run used the same scripts as the make targets, in a
folder of its own so that a sign-off could read the earlier layout at
the same time::

   make top-final TOP_DIR=build/epc_top_r3   (with the tile's files held as made)
   make top-eco TOP_DIR=build/epc_top_r3
   signoff run signoff/epc_top.toml -D top_dir=build/epc_top_r3 --only <every group but drc>

Synthesis gave 52,968 cells and 17,125 flops. The timing views of the
tile are those of tile-route-2.

==========================================  ==============  ==============
Figure (flow, extracted wires)              top-route-1 B   top-route-2
==========================================  ==============  ==============
setup WNS at SS, before the ECO (ps)        -47.2           +19.5
setup WNS at SS, after the ECO (ps)         +1.3            +20.3
cells swapped by the ECO                    179             1
hold WNS at SS (ps)                         +4.4            +5.7
hold WNS at FF (ps), the flow's own SDC     +3.0            -5.8
clk insertion with the tiles (ps)           593             596.9
skew over the top's and the tiles'          67              59.9
registers (ps)
port registers from the clock's mean (ps)   17              34.0
router violations                           0               0
==========================================  ==============  ==============

The worst setup paths of run B ran through the OA222 of the old reset
bypass, and repair spent its effort on them. With the bypass from kit
cells, ``rst_n`` reaches only the synchronizer in the functional mode,
and the CORDIC stages met the period before the ECO. The flow's fast
corner keeps the hold check from ``rst_n`` into the synchronizer's first
stage, which misses by 5.8 ps there; sign-off drops it in the functional
mode and times it in the shift mode.

Sign-off, every group but DRC
-----------------------------

``signoff run signoff/epc_top.toml -D top_dir=build/epc_top_r3 --record
--only`` with every group but ``drc`` took 73 minutes and ended in::

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl
   PASS  structure, crossings, placement, macros, grid, power, ir, lvs, routing
   PASS  corners, parasitics, exceptions, clocks, constrained, sdc, levels, goals
   FAIL  slack        fail hold/func/FF: -0.003893 ns, dn_peer_ready to
                      u_dn_port.peer_ready_q$_SDFF_PP0_/D; 1 of 41166 endpoints miss
                      (the same in the shift mode)
   FAIL  electrical   fail slew/func/SS: 3 pins over; worst
                      g_gather[2].u_relay.g_tile[3].u_gate.u_icg/ENA 0.3742 ns (at most 0.32),
                      rebuffer10730/A 0.3481 ns
   SIGNOFF FAIL epc_top (not signed off): 26 passed; failed: slack, electrical;
   not applicable: antenna, record; not run: frozen, drc, rebuilt, faults

The levels check passed, because the tile's whole run on the same GDS and
RTL (tile-signoff-2) passed. Sign-off's clock figures for the top's own
registers: latency 567 ps, skew 57 ps, port registers 30 ps from their
mean, clock slew 35.6 ps. Power on the top's workload, the sixteen tiles
included, is 198.0 mW.

Setup passes in both modes at every corner. The static drop is 12.0 mV
(1.71%) on VDD and 9.3 mV (1.33%) on VSS, both at the east staging SRAMs,
against the top's 2%; with the tile's 0.15% the two levels stay under the
specification's 3%. The VSS strap at the west end took the drop there
from 2.47% to below the east end's. ``runs/reports/epc_top_signoff.txt`` keeps the verdict lines.

Both misses are small and local. The hold path from ``dn_peer_ready`` to
its port register wants a few ps of delay, and the two slow transitions
want a stronger driver. Neither a threshold-voltage swap of the ECO nor
the flow's repair fixed them, so they are left for an ECO round with
resizing and incremental routing.

The own checks on this layout, with the tile of tile-route-2: scan shift
through all 224 chains passed, the four-state check on the netlists
passed, SLVT and clock-gating shares passed, power at three loads passed
(idle 4.74% and partial load 7.74% of 132.5 mW), flat timing passed at
the slow corner and missed hold at the fast one by 20.6 ps, and the clock
check missed insertion (596.9 ps nominal) and skew (109.1 ps with the
SRAM clock pins).
