mutants-tile-4: a tile-pin monitor in the top-level testbench
=============================================================

The tile's release bar asks for 26 of the 30 mutants of the main draw
from the top-level testbench alone, which catches 25 (run
``mutants-tile-3``). The five survivors change values at the tile's pins
but not at the node's ports. This run tried the one remaining kind of
test: a monitor in the top-level testbench that watches the pins of all
sixteen tile instances.

The monitor followed each tile's ``clk``, ``rst_n``, ``bcast_valid``,
``bcast_op``, ``bcast_data[4:0]`` and ``gather_valid`` by hierarchical
name. From the operation table of the tile's description it failed a run
when ``gather_valid`` was high outside the gather latency of an operation
that had reached the active tile since its last reset (UADD 6, READ, RDV
and RDY 2, MAXC 19), or from the fourth cycle of the tile's reset. It was
written from the tile's description and not from its RTL, on a branch
that was not merged. A forced ``gather_valid`` on b3 in a scratch copy
of the ``idle`` run failed as it should::

    FAIL cycle 3001: tile b3: gather_valid is 1 with no result due, ...
    BENCH FAIL: 1 failed checks, first at cycle 3001: tile b3: ...

Runs on the layouts of 761db32, each with ``-j 3`` beside a DRC run:

==========================  ===============================================  ==========
Run                         Outcome                                          Time
==========================  ===============================================  ==========
tile, design and bench      FAIL: design item ``bench/inside``, "96 places   1 min 56 s
                            where the bench reaches inside the design";
                            all 12 runs BENCH PASS
top, design and bench       FAIL: the same item; all runs BENCH PASS         2 min 15 s
tile, gate-level runs       PASS, 24 of 24                                   24 min 37 s
top, gate-level runs        ERROR: the bench does not build, because the     2 min 17 s
                            top's netlists hold no ``u_tile_t0`` scope
tile, mutants               26 of 30 and 17 of 20 by the bench alone         12 min 53 s
top, mutants                ERROR: the bench does not build                  6 min 17 s
==========================  ===============================================  ==========

With the monitor the bench catches mutant 17 (``gather_valid_q`` set by
reset), first in the ``reset_fabric`` run, and the tile's main draw
reaches 26 of 30. Survivors 8, 15, 20 and 21 remain, and 100, 106 and 108
in the control draw. The sign-off command's design check does not let a
bench reach into the design, and the top's netlists name the tile
instances differently from the RTL, so the monitor fails both levels and
was not taken. The release bar for the tile stays open, with the proofs
of ``mutants-tile-3`` as the answer to each survivor.

The monitor also showed a gap in the stimulus. No run resets the core
after a MAXC at a tail node, the only case in which control survivor 100
(``walk_valid_q`` set by reset) gives a gather result. A scratch run with
such a reset passed without a mutant, and with mutant 100 every tile
raised ``gather_valid`` 5 cycles after ``rst_n`` rose. The node's ports
show nothing in either case, so a run of that kind would not catch the
mutant with the bench as it is, and none was added.
