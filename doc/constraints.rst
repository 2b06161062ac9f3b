Constraints
===========

The node is timed in two modes at each level, the functional mode and the
scan shift mode, with one SDC file for each:

=========  ======================================  ======================================
Level      Functional mode                         Scan shift mode
=========  ======================================  ======================================
tile       ``flow/constraints/epc_tile.sdc``       ``flow/constraints/epc_tile_shift.sdc``
top        ``flow/constraints/epc_top.sdc``        ``flow/constraints/epc_top_shift.sdc``
=========  ======================================  ======================================

The layout flow reads the functional file of its level. Sign-off reads both
files of a level, one mode at a time. Times are in picoseconds and loads in
femtofarads, as in the ASAP7 libraries.

Clocks
------

In the functional mode ``clk`` has a period of 1017.25 ps (983.04 MHz) and
``hclk`` of 4 ns. The two clocks are asynchronous. In the shift mode both
clock ports run at 100 MHz from the tester. Every clock has 30 ps of setup
and 8 ps of hold uncertainty. Cells and nets are derated by 5% early and
late, and the SRAMs, which have a typical timing view only, by 10%.

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF.

Port budgets
------------

A port delay counts from the mean clock arrival at the registers of the
level, so that the budget does not depend on the clock tree inside the
level. The SDC files take that reference from ``at_mean_arrival``, which
gives the plain clock before the tree is built.

Top
~~~

The top's budgets are the specification's:

============================================  =========  ===============
Ports                                         Clock      Delay outside
============================================  =========  ===============
``chan_in_*``, ``prec_out_*``                 ``clk``    410 ps
``up_*``, ``dn_*``                            ``clk``    510 ps
``ahb_*`` and ``hresetn``                     ``hclk``   2.0 ns
``scan_in``, ``scan_out``, ``scan_en``,       ``clk``    410 ps
``test_mode``
``scan_in[223]``, ``scan_out[223]``           ``hclk``   410 ps
============================================  =========  ===============

The specification gives no budget for the test ports, so they take the
row streams' budget, since they leave the die at the same edges. Each
scan chain stays within one clock. The top's flops on ``hclk`` form its
last chain, bit 223, whose ports are therefore timed on ``hclk``.

Tile
~~~~

Every tile port is registered at the tile's edge, so each path that leaves
or enters a tile runs from a port register to a port register, in another
tile or in the strip. Of the period, 1017.25 ps less 30 ps of setup
uncertainty leaves 987.25 ps for such a path. Each tile keeps 250 ps of it:

- at the sending end, the clock-to-output delay of the register, the port
  buffer and the wire to the pin,
- at the receiving end, the port buffer, the wire to the register and its
  setup time.

The routed tile (run ``tile-route-1``) showed why 200 ps was too little.
The 5% derates on its 300 ps clock tree take about 30 ps, and the hold
buffers on the inputs take some of the rest, so the data ports missed by
up to 25 ps.

The valids ``bcast_valid``, ``ring_in_valid`` and ``pair_in_valid`` and
the reset ``rst_n`` also enable the input clock gates. Those gates sit
near the root of the tile's tree, so their clock pins lead the registers
by about 100 ps, and the gate's own setup at the slow corner is about
70 ps. These four ports keep 350 ps inside.

That leaves 487.25 ps outside the tiles for a data port, and 387.25 ps
from a tile's ring or partner output to a neighbour's valid. It must cover
the wire and repeaters between two tiles or between a tile and the strip,
the ring-turn multiplexer in the strip, and the difference between the
mean clock arrivals of the two ends, which the top's skew limit of 100 ps
bounds. The longest such wire is the ring wrap from ``b0`` to ``t1``,
about one tile width along the strip and the strip's height of about
100 um across it. The strip's broadcast registers sit beside their tiles,
so the broadcast valid has the same room.

The delay outside each port is therefore 987.25 ps less the share inside:

==================================================  ==========  ===============
Ports                                               Direction   Delay outside
==================================================  ==========  ===============
``bcast_*``, ``ring_in_*``, ``pair_in_*`` data      in          737.25 ps
``gather_*``, ``ring_out_*``, ``pair_out_*``        out         737.25 ps
``tile_index``                                      in          737.25 ps
``bcast_valid``, ``ring_in_valid``,                 in          637.25 ps
``pair_in_valid``, ``rst_n``
``scan_in``                                         in          737.25 ps
``scan_out``                                        out         737.25 ps
``scan_en``                                         in          600 ps
==================================================  ==========  ===============

``scan_en`` is not registered. It reaches every scan flop and clock gate of
the tile through a buffer tree, so it needs more time inside. Its 600 ps
outside are the top's 410 ps at its own pin and 190 ps across the strip,
which leaves 387.25 ps for the tree. Sign-off holds it at 0 in the
functional mode, so only its port budget is checked there.

The earliest delay outside is 0 ps for every port. Each tile thus meets
hold against data that changes at its own mean clock arrival, and the top
adds the hold delay that the difference between two tiles' clock arrivals
needs.

In the shift mode every tile port has 2.5 ns outside, which is the top's
2.0 ns at the tester and 0.5 ns across the strip. Every top port has 2.0 ns,
20% of the shift period.

Modes
-----

================  ================================  ================================
Input             Functional mode                   Shift mode
================  ================================  ================================
``scan_en``       0 at sign-off, free in the flow   1
``test_mode``     0                                 1
================  ================================  ================================

The layout flow leaves ``scan_en`` free, so that the scan data inputs of
the scan flops are timed and the shift paths get their hold repair in the
flow. The paths that start at ``scan_en`` itself are bound in the flow by
the shift period of 10 ns, because ``scan_en`` never changes in functional
use and changes only while the chains shift. Its buffer tree is built by location when the chains are
stitched, a leaf buffer for each 8 um square of loads and a branch buffer
for each 32 um square of leaves.

Exceptions
----------

==================================================  ==============  =================================================
Exception                                           Modes           Reason
==================================================  ==============  =================================================
``set_max_delay`` of one ``clk`` period, without    both            The clocks are asynchronous, and every crossing
clock latency, and no hold check, between ``clk``                   passes a handshake whose synchronizers let the
and ``hclk`` both ways                                              data settle for at least two cycles.
``set_max_delay`` of one ``clk`` period, without    functional      ``rst_n`` is asserted at any time and reaches
clock latency, and no hold check, from ``rst_n``                    only the reset synchronizer.
``set_case_analysis`` on ``scan_en`` and            both            See Modes.
``test_mode``
``set_max_delay`` of 10 ns from ``scan_en``         functional,     See Modes. Sign-off does not read it.
                                                    in the flow
==================================================  ==============  =================================================

In the functional mode ``rst_n`` also has an input delay of 0 on ``clk``.
It only ties the port to a clock, so that the synchronizer's first stage
counts as a constrained endpoint, and the bound of one period takes the
place of that path's check. In the shift mode ``test_mode`` takes
``rst_n`` past its synchronizer, so ``rst_n`` is timed there as an input
on ``clk``. The sign-off configuration lists ``rst_n`` as a reset crossing
in the functional mode only.

Timing views
------------

The tile's Liberty views for the top are written from its functional SDC
with the ``set_driving_cell`` lines left out, because the timing model
would count the driver of the clock port into every arc. Each corner is
written in a session of its own, with that corner's libraries alone.

Views written from the placed tile have no clock tree, so the tile's
clock pin drives its clock gates and ungated flops through one net, and
each gate drives its flops through another.
The minimum pulse width that they give for ``clk`` (about 3.1 ns at the
slow corner) comes from the slew of those nets and does not hold for the
built tree. The top's pulse-width checks must wait for the views of the
routed tile.
