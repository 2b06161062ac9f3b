power-2: first attempt, a clock gate for each MAC stage
=======================================================

Cause 1 of ``runs/power-1.rst``: each MAC unit clocked all its pipeline
registers whenever any operation was in flight, and stage 0 loaded zero
operands in the cycles without an issue. In the full-load window the unit
gate was open in 48.5% of the cycles and an operation issued in 44.1%.

Change
------

``rtl/tile/epc_tile_mac.v`` gives each of the four pipeline stages a clock
gate of its own. Stage 0 loads only when an operation issues, and stage
``k`` only when ``valid_(k-1)`` is set. The valid flags stay behind the
unit gate, and the slots keep theirs. Every register that a later stage or
the tile reads is read only behind its valid flag, so the function and
every cycle count stay as they were. The top-level bench (all runs), the
tile bench with coverage and mutants, and ``make tile-gate-check`` pass
on the changed RTL. The tile's mutant draw keeps the same three survivors
(the ring input gate's reset term, now numbered 19, and 106 and 108), 29
of 30 and 18 of 20.

Results
-------

Judged at placement (``make power POWER_STAGE=placed``) and after the
clock tree (``POWER_TILE_DATABASE=cts``), against the same stages of
release 1.1, with the top's placed database in both. Power of one tile at
full load, mW:

===============  ============  =========  ============  =========
Group            1.1 placed    gated      1.1 tree      gated
===============  ============  =========  ============  =========
clock network    0.348         0.341      0.747         0.798
sequential       2.405         2.304      2.406         2.303
combinational    3.163         3.098      3.174         3.117
hold buffers     0             0          0.049         0.050
repeaters        0.861         0.795      0.856         0.780
leakage          0.033         0.032      0.039         0.037
total            6.810         6.570      7.271         7.085
===============  ============  =========  ============  =========

===============  ============  =========  ============  =========
Unit             1.1 placed    gated      1.1 tree      gated
===============  ============  =========  ============  =========
clock tree       0.348         0.341      0.749         0.800
G column         0.333         0.320      0.335         0.322
V column         0.050         0.052      0.051         0.054
MAC unit 0       2.594         2.492      2.598         2.499
MAC unit 1       2.396         2.308      2.401         2.310
APPLY buffers    0.298         0.281      0.301         0.286
port registers   0.541         0.546      0.587         0.584
control          0.250         0.229      0.251         0.230
===============  ============  =========  ============  =========

The MAC units lose 0.19 mW together, as expected, but the tree gains
0.05 mW: each stage gate now drives a subtree of its own, 105 more clock
cells in all. After the tree the tile is 2.6% lower, 3.0 mW over the 16
tiles, about 2.3% of the node's full load, below the 3.5% expected. The
sums of all three loads after the tree (tiles and the placed top):

========  ============  =========
Load      1.1 tree      gated
========  ============  =========
full      122.458       119.496
partial   6.483         6.198
idle      2.906         2.999
========  ============  =========

Idle rises by 0.09 mW at this stage, from the clock cells of the new
gates above the root gate's leaves; the routed run (``power-4``) decides.
The change is kept.
