signoff-3: a clean ``make signoff``, cut off, and a second DRC draw
===================================================================

Two runs on the released layouts (those of commit 761db32), each in a
fresh clone with ``build/`` linked to an empty folder:

* a DRC run of the top with another draw of windows, in a clone of
  761db32: ``signoff run signoff/epc_top.toml --only drc --seed 2 -j 12``;
* ``make signoff`` in a clone of commit 7001b2a, whose sign-off inputs
  are those of 761db32 (the commits between them change documents, run
  records and ``runs/signoff.csv``).

The machine was shut down while the top's sign-off run of the second was
still going, and its files and log were lost. What follows was written
down from the log while the run went on; the tile's report and the DRC
report were saved as excerpts before the shutdown.

Build
-----

``make tile top-eco-route`` took 23 minutes 8 seconds (1,388 s) on 8
threads, beside the DRC run, and gave the layouts of release-1 byte for
byte: the first 16 hex digits of the SHA-256 of the tile's ``final.def``
(b1978b9fd57d4504), ``final.v`` (bdcfc22e74bb48ac), ``epc_tile.lef``
(0b2e1d176f07446a) and ``epc_tile_slow.lib`` (4304ee202cbde3f9), and of
the top's ``eco_route.def`` (8f5db85c53b522bf) and ``eco_route.v``
(4dc9f610d8c67210), are those of ``runs/release-1.rst``.

Sign-off
--------

``make signoff`` ran its sign-off steps with ``-j 14`` and no other flag.

The tile's normal run took 44 minutes and passed
(``runs/reports/epc_tile_signoff_3.txt``)::

   SIGNOFF PASS epc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

It has one check more than the tile's run of release-1, ``record``,
which compared the 16 figures of ``runs/signoff.csv`` and passed; the run
of release-1 wrote them with ``--record``. The mutants check passed with
83.3% of the main draw by the top-level testbench alone (survivors 8, 20
and 21 by all benches) and 85% of the control draw.

The top's normal run started 46 minutes after the tile's. After 57
minutes every check that had ended had passed: size, structure, bench
(16 of 16), placement, design, crossings, grid, equiv, coverage, gatesim
(24 of 24), mutants, macros, parasitics, electrical, slack (36 of 36),
corners, rtl, power, ir, lvs, exceptions, clocks (16 of 16), constrained
and sdc. Routing, drc, levels, goals and record had not ended when the
machine was shut down, and the project's own checks had not started.
The run has no verdict, and nothing is concluded from it beyond the
checks named here.

DRC with ``--seed 2``
---------------------

The run took 7,275 s at ``-j 12``, beside the build and the tile's
sign-off run above, and passed (``runs/reports/epc_top_drc_seed2.txt``)::

   PASS  drc          3 of 3 items passed, 7275 s
           note: the deck ran on 546 of the die's 2728 windows; --seed draws others
           note: 386159 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL epc_top (not signed off): 1 passed; not run: ...

With the default draw of the release runs, which passed, DRC has judged
two draws of 546 windows on the released top, at most 1,092 of 2,728.
How many windows the two draws share was not computed. The markers left
out are in rules that the kit's own blocks break as well; the default
draw on the same layout leaves out 388,664 in 14 rules (run signoff-4).
