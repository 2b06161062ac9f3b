power-3: second attempt, smaller drivers at the tile tree's leaves
==================================================================

Cause 2 of ``runs/power-1.rst``: the tile's tree is LVT, and 183 of its
322 buffers are BUFx12f, most of them driving a leaf cluster of about 25
clock pins. Their internal power was 0.36 mW a tile.

Change
------

On top of the MAC stage gates (``power-2``), the tree builder was given
BUFx6f as the only sink-cluster driver (``-sink_clustering_buffer``), with
the same buffer list, skew bound and repair. The trial ran to the tree on
the tile alone and was judged there, as in ``power-2``.

Results
-------

Power of one tile at full load after the tree, mW:

===============  ============  ===============  ==================
Group            1.1 tree      MAC stage gates  and BUFx6f leaves
===============  ============  ===============  ==================
clock network    0.747         0.798            0.859
sequential       2.406         2.303            2.303
combinational    3.174         3.117            3.109
hold buffers     0.049         0.050            0.033
repeaters        0.856         0.780            0.774
leakage          0.039         0.037            0.033
total            7.271         7.085            7.111
===============  ============  ===============  ==================

The smaller drivers need more of them and more levels: the tree grew
from 495 to 694 clock cells, its power by 0.06 mW a tile, and the mean
clock arrival at the slow corner from 236.5 ps to 251.6 ps, which the
top's insertion delay would have carried as well. Fewer hold buffers
(840 against 1,385 at this stage) do not make up for it. The change was
dropped and did not go to routing. The tile's power at full load rises by
0.026 mW a tile against ``power-2`` alone, 0.4 mW over the 16 tiles.
