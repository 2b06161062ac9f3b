top-route-7: the top laid out with the head's start order by arrival
====================================================================

Commit 94bfed6 has a head or single node start its own subbands in the
order in which their rows came in, from the slot table's ranks (design
review R38), on top of the window of ``top-route-6``. The tile's RTL is
unchanged. ``make tile top-eco-route`` built both levels in the working
checkout on 8 threads. The tile rebuilt byte for byte (``final.def``
ef2325b7a01d2b6c, ``final.v`` 9c9171eebc95cdb1, ``epc_tile.lef``
fd7078b28350b6b9, the first 16 hex digits of SHA-256). The top's
``final.def`` is 5e11b5854b135cae and its ``eco_route.def``
8787caf95709c01e.

Size and scan
-------------

The head's walk by slot number and its step logic go, and its register
pair loads the oldest waiting slot from the slot table, so the flop count
stays that of ``top-route-6``.

=================================  ===============  ===============
Figure                             top-route-5      this run
=================================  ===============  ===============
top cells after synthesis          54,142           54,999
top registers after synthesis      17,190           17,274
top chains of ``clk``              30 x 546 + 536   30 x 549 + 530 (limit 550)
chain of ``hclk``                  274              274
=================================  ===============  ===============

Slew of the long nets
---------------------

The first second-ECO round on this placement kept the script of
b73444f, which puts one BUFx4 beside the driver of every net over the
slew limit less its margin. It placed 109 repeaters, against 42 in
``top-route-5``, and ``signoff run --only slack,electrical`` failed::

   FAIL  electrical   7 of 13 items passed, 612 s
           fail slew/func/SS: 12 pins over; worst rebuffer27412/A 0.4815 ns (at most 0.32), rebuffer27261/A 0.4768 ns (at most 0.32)

The twelve nets were routed 164 to 320 um. Four of them join cells in
the channel of about 3.8 um under the bottom tiles, for example a
repeater at x = 427 um to a rebuffer at x = 544 um, 116 um apart. Their
routes climb a gap between two tiles to the strip and come down the next
one, 295 to 320 um, because the channel's tracks are full. The others
run about 160 to 250 um through the strip. One BUFx4 (SLVT after the
slew pass) gave 322 to 481 ps over such a wire.

The round now gives a net routed longer than ``LONG_NET`` (150 um) a
BUFx12f beside its driver and a second BUFx12f on its own route, at the
corner of the wire outside the tiles and SRAMs that lies midway between
the driver and the farthest load (commit 8d10ea9). A first try with a
BUFx4 beside the driver left one net over the limit (341.7 ps): its
midway corner lay in the channel, and the 54 um between the two
repeaters was routed 237 um. With the stronger cell at both places, 77
of the 109 nets got two repeaters, the slew pass after routing found no
driver over 290 ps, and ``signoff run --only slack,electrical`` passed
(below).

Figures
-------

At the slow corner with extracted wires and the tiles' views, from the
flow's reports of each stage (hold at the fast corner in the last
column):

=====================================  ==========  ==========  ===========
Stage                                  Setup, ps   Hold SS     Hold FF
=====================================  ==========  ==========  ===========
global route (estimated wires)         +15.1       +28.8       +10.5
final                                  +50.7       +18.4       -6.4
first ECO (Vt swap)                    +50.7       +18.4       -6.4
second ECO                             +52.3       +29.8       +5.5
=====================================  ==========  ==========  ===========

The first ECO round found nothing to swap. The second swapped 138 clock
cells faster and 4 slower, which took the skew of ``clk`` by its own
measure from 118.8 to 84.2 ps, took back 5 of the swaps on hold paths at
the fast corner, and kept 51 hold buffers. Detailed routing and the
incremental routing of the 400 touched nets ended with 0 violations.

``signoff run --only slack,electrical`` on this layout gave setup +58.8
ps and hold +5.7 ps::

   PASS  electrical   13 of 13 items passed, 592 s
   PASS  slack        36 of 36 items passed, 594 s
   figures: period_ns=1.0172 setup_slack_ns=0.05879 hold_slack_ns=0.005698

Both ECO rounds stay in the build.

Not checked here
----------------

The whole sign-off of this layout is run ``signoff-9``.
