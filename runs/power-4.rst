power-4: third attempt, layout priced by the tile's workload
============================================================

Cause 3 of ``runs/power-1.rst``: the tile's cells keep the size and Vt
that timing repair gave them, and placement and repair know nothing of
which nets switch. The router can replay a test of a block's inputs and
weigh its power in placement, in the tree and in every repair
(``tools/README.rst``).

Change
------

On top of the MAC stage gates (``power-2``), the tile's layout replays
the first 2,040 cycles of the tile bench's workload run, dumped from the
tile's inputs (``flow/power/epc_tile_test_dump.sv``, bound beside the
unchanged bench). Played that way, the placed tile draws 6.67 mW, against
6.81 mW that ``make power`` gave for the node's full-load window at the
same stage, so the test stands for full load. Three settings were judged
after the tree, each from synthesis on:

==========================================  ===========  ============
Setting                                     Tile, mW     Setup, ps
==========================================  ===========  ============
MAC stage gates alone (power-2)             7.085        +3.0
priced at 1% of area for 1% of power        6.957        +2.5
and slack beyond the target spent           6.861        +1.0
priced at 3% of area, slack spent           6.883        +1.2
==========================================  ===========  ============

(Power of one tile at full load after the tree, slow-corner setup slack
on placement parasitics.) The second setting was kept. By group, after
the tree:

===============  ============  ===============  ==========
Group            1.1           MAC stage gates  priced
===============  ============  ===============  ==========
clock network    0.747         0.798            0.731
sequential       2.406         2.303            2.298
combinational    3.174         3.117            3.036
hold buffers     0.049         0.050            0.046
repeaters        0.856         0.780            0.734
leakage          0.039         0.037            0.016
total            7.271         7.085            6.861
===============  ============  ===============  ==========

Placement lines registers up with their clock gates, which shortens the
tree, and the repairs choose smaller and higher-Vt cells off the busy
nets. Setup after the tree fell to +1.0 ps, and the routed tile came out
at +11.9 ps setup at the slow corner and +12.7 ps hold at the fast one.

Routed
------

The MAC stage gates and the priced tile layout were routed at both
levels and signed off as release 1.2 (run ``signoff-6``, layouts of
994a8bc). ``make power`` on the routed levels:

========  ==============  =================  ============
Load      Release 1.1     Release 1.2        Change
========  ==============  =================  ============
full      130.341 mW      124.333 mW         -4.6%
partial   9.769 mW        9.049 mW           -7.4%
idle      5.917 mW        5.665 mW           -4.3%
========  ==============  =================  ============

One tile at full load, by group and by unit (mW; the tiles are 16 times
these):

===============  =======  =======  ==================  =======  =======
Group            1.1      1.2      Unit                1.1      1.2
===============  =======  =======  ==================  =======  =======
clock network    0.942    0.904    clock tree          0.944    0.906
sequential       2.403    2.298    G column            0.350    0.324
combinational    3.197    3.063    V column            0.053    0.056
hold buffers     0.077    0.083    MAC unit 0          2.586    2.444
repeaters        0.886    0.753    MAC unit 1          2.398    2.272
leakage          0.039    0.019    APPLY buffers       0.324    0.294
                                   port registers      0.624    0.592
                                   control             0.265    0.232
total            7.544    7.120    total               7.544    7.120
===============  =======  =======  ==================  =======  =======

The top at full load (mW):

===============  =======  =======  ==============================  =======  =======
Group            1.1      1.2      Unit                            1.1      1.2
===============  =======  =======  ==============================  =======  =======
clock network    3.542    3.652    clock tree                      3.549    3.659
sequential       2.304    2.250    CORDIC unit                     1.315    1.361
combinational    1.044    0.982    divider                         0.063    0.058
hold buffers     0.047    0.017    sequencer                       0.670    0.679
repeaters        2.586    3.346    registers                       0.066    0.066
leakage          0.120    0.166    link ports                      0.379    0.387
                                   row ports                       0.184    0.185
                                   strip control and SRAM ports    3.418    4.016
total            9.643    10.412   total                           9.643    10.412
===============  =======  =======  ==============================  =======  =======

The tiles fell by 6.78 mW (5.6%) and the top rose by 0.77 mW. The top's
rise is in its repeaters, 24,660 in release 1.1 and 37,556 now: its
global-route repair met the gather paths from the tiles, at -116.5 ps
on entry, with 12,475 new buffers. The priced tile spent the slack of
its output paths up to their budgets, so its views give clock-to-output
delays about 40 ps later than before (``gather_data`` 559.5 ps on average
and 586.5 ps at most before, 595.8 ps and 643.7 ps now, slow corner).
Keeping the tile's port paths out of the spent slack is the next step;
it was not tried in this release.

The node reaches 4.6% of the 10% asked, after three attempts (power-2,
power-3 and this one). The bulk of the tile's power lies in the products
of issued operations: stage 1 of the two MAC units, the Booth arrays and
their carry-save registers, takes about 42% of the tile, and its
switching is set by the operands that the function and the cycle counts
fix. The miss stays in ``signoff/pending`` as ``power_recovery``.
