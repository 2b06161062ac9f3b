top-route-5: the top laid out again with the strip's third mend
===============================================================

Commit 3a1a78b mends the passed-by window and the staging of a Gram
message while CTRL.enable is low (design review R36 and R37). The tile's
RTL is unchanged. ``make top-eco-route`` laid out the top from synthesis
in the working checkout on 8 threads. The tile rebuilt byte for byte
(``final.def`` ef2325b7a01d2b6c, ``final.v`` 9c9171eebc95cdb1,
``epc_tile.lef`` fd7078b28350b6b9, the first 16 hex digits of SHA-256).

Size and scan
-------------

The window now starts at the oldest waiting subband, a 5-bit number with
a valid flag, in place of the 5-bit number of the last subband taken, so
the top gains one flop. The staged state fits in the slots' 3-bit state.

=================================  ===============  ===============
Figure                             top-route-4      this run
=================================  ===============  ===============
top scan flops                     17,189           17,190
top chains of ``clk``, longest     546              546 (limit 550)
chain of ``hclk``                  274              274
=================================  ===============  ===============

Slew at two repeaters
---------------------

The first layout of this RTL, with the second ECO round unchanged, met
timing, but sign-off's electrical check of it failed (run in the clone of
``signoff-8``, which was then stopped)::

   FAIL  electrical   9 of 13 items passed, 522 s
           fail slew/func/SS: 2 pins over; worst eco_rep757939/A 0.3883 ns (at most 0.32), eco_rep857940/A 0.3855 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst eco_rep857940/A 0.325 ns (at most 0.32)

The round had placed each repeater halfway between a rebuffer at x = 559
um and a ``bcast_data`` pin of tile ``b5``, about 27 um from either.
Incremental routing took each new driver-side net round through the
strip, 221 and 289 um long, because the tracks beside the tile's pins
are full, and the rebuffers (BUFx2 and BUFx3) could not drive that.

The nets that get repeaters are lines of about 50 um from weak drivers,
so the round now places the repeater beside its driver, where it serves
as the stronger driver and the new net between the two stays short.
After detailed routing, it extracts the routed nets and moves the driver
of each net still over the slew limit less its 30 ps margin one flavour
faster, which keeps every wire (commit b73444f). Placed halfway, two
drivers were over 290 ps by the round's extraction (429.0 and 401.3 ps);
placed beside the driver, one was: ``eco_rep657938``, whose load net
runs 226.8 um for loads 67 um apart, at 331.0 ps, moved to LVT and then
SLVT. ``signoff run --only slack,electrical`` then passed both groups on
the new layout.

Figures
-------

At the slow corner with extracted wires and the tiles' views, from the
flow's reports of the final layout:

=====================================  ==========  ==========  ===========
Stage                                  Setup, ps   Hold SS     Hold FF
=====================================  ==========  ==========  ===========
global route (estimated wires)         -18.3       +21.9       +10.1
final                                  +46.6       +18.9       +8.2
first ECO                              +46.6       +18.9       +8.2
second ECO, repeaters halfway          +40.3       +23.7       +8.1
second ECO, repeaters at the driver    +40.3       +23.7       +8.1
=====================================  ==========  ==========  ===========

The six endpoints short at global route (-79.6 ps in all) were met by
the repair after routing. Detailed routing and the ECO's incremental
routing ended with 0 violations. The second round swapped 85 clock
cells, added 42 repeaters and 54 hold buffers, and moved one driver to
SLVT. ``signoff run --only slack,electrical`` gave setup +47.6 ps and
hold +8.2 ps.

Not checked here
----------------

The whole sign-off of this layout is run ``signoff-8``.
