top-route-6: the top laid out again with the passed-by window ordered by arrival
================================================================================

Commit 2ebb691 orders the passed-by window by the arrival of the rows in
place of the subband numbers (design review R38). The tile's RTL is
unchanged. ``make tile top-eco-route`` built both levels from an empty
``build/`` in the working checkout on 8 threads, in about 22 minutes. The
tile rebuilt byte for byte (``final.def`` ef2325b7a01d2b6c, ``final.v``
9c9171eebc95cdb1, ``epc_tile.lef`` fd7078b28350b6b9, the first 16 hex
digits of SHA-256). The top's ``final.def`` is 48bb7b711fa932f6 and its
``eco_route.def`` be41759a87ca83c6.

Size and scan
-------------

The slot table keeps a 5-bit arrival rank for each of its 18 slots, and
the control loses the oldest waiting subband's number and flag, so the
top gains 84 flops. An 18 x 18 age matrix would have needed 147 more
flops, and with them 551 flops on the longest chain of ``clk``, over the
specification's 550, since the top has 31 chains on that clock and no
port for another.

=================================  ===============  ===============
Figure                             top-route-5      this run
=================================  ===============  ===============
top cells after synthesis          54,142           55,204
top registers after synthesis      17,190           17,274
top chains of ``clk``              30 x 546 + 536   31 chains, 17,000 flops, the longest 549 (limit 550)
chain of ``hclk``                  274              274
=================================  ===============  ===============

Figures
-------

At the slow corner with extracted wires and the tiles' views, from the
flow's reports of each stage (hold at the fast corner in the last
column):

=====================================  ==========  ==========  ===========
Stage                                  Setup, ps   Hold SS     Hold FF
=====================================  ==========  ==========  ===========
global route (estimated wires)         +33.4       +35.5       +10.5
final                                  +30.3       +28.3       -0.1
first ECO (Vt swap)                    +30.3       +28.3       -0.1
second ECO                             +30.3       +35.1       +10.1
=====================================  ==========  ==========  ===========

The first ECO round found nothing to swap at the slow corner, and at the
fast corner its swaps could not mend the one hold endpoint short by 0.1
ps. The second round swapped 33 clock cells faster and 3 slower, which
took the skew of ``clk`` by its own measure from 105.8 to 86.4 ps, and
kept 47 hold buffers, mostly ahead of scan inputs of the tiles. It
placed no repeater, and its slew pass after routing found no driver over
290 ps. Detailed routing and the ECO's incremental routing ended with 0
violations. ``signoff run --only slack,electrical`` on this layout passed
both groups, with setup +39.4 ps and hold +10.4 ps::

   PASS  electrical   13 of 13 items passed, 524 s
   PASS  slack        36 of 36 items passed, 525 s
   figures: period_ns=1.0172 setup_slack_ns=0.039429 hold_slack_ns=0.010372

Both ECO rounds stay in the build.

Stopped sign-off
----------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11`` ran on 2ebb691 in a
fresh clone with an empty ``build/``. The tile passed (``SIGNOFF PASS
epc_tile: 27 passed``), and the top had passed 22 groups, ``mutants``,
``rtl``, ``lvs`` and ``ir`` among them, when the run was stopped, because
the head was found to start its own subbands by slot number (design
review R38, commit 94bfed6). That run's figures were not kept, and its
``drc``, ``routing``, ``clocks`` and own checks did not run. The layout
of the mended RTL is run ``top-route-7``.
