mutants-tile-3: the tile's mutants by the top-level testbench alone
===================================================================

At a release the sign-off command counts only the design's own bench,
which for the tile is the top-level testbench with the mutant in one
tile, and it asks for 26 of the 30 mutants of the main draw. The tile's
own bench (``epc_tile_tb``) does not count there.

``signoff run signoff/epc_tile.toml --only mutants -j 3``, with the RTL
frozen at f75a442 and the testbench as it stands at d48bda4 (12 min
39 s)::

    note: all: 83.3% by the design's own bench alone, which is what binds at a release
    note: control: 85.0% by the design's own bench alone, which is what binds at a release

==========================  ======================  =========================
Draw                        Top-level bench alone   With the tile's own bench
==========================  ======================  =========================
all (bar 26 of 30)          25                      27
control (bar 14 of 20)      17                      17
==========================  ======================  =========================

The five survivors of the main draw were worked through against the
node's ports, and none of them can change a value there. Each got a proof
in ``tests/mutants/``, which passes on the design and fails with
``--bad``, where a mutant that the outputs see is put in:

======  ===============================================  ==========================  =========
Mutant  Change                                           Proof                       Time
======  ===============================================  ==========================  =========
8       bit 18 held at 1 in the t20 recoder's positive   ``round_saturation.py``     < 1 s
        overflow test
15      ``ring_tag_q[2]`` inverted                       ``ring_input.py``           6 s
17      ``gather_valid_q`` set by reset                  ``gather_valid.py``         2 s
20      ``gram_fill`` held at 0                          ``gram_fill.py``            2 s
21      ``~rst_n`` inverted in ``ring_in_gate``'s         ``ring_input.py``           6 s
        enable
======  ===============================================  ==========================  =========

``doc/verification.rst`` gives each argument, and the steps that a proof
leaves to the formats or to the sequencer's schedule.

Because t0 keeps its column and never takes a ring word, the same draw
was run again with the mutant in t1 (run ``mutants-tile-t1``, 9 min
35 s, the bench's ``instance`` set to ``dut.u_tile_t1`` in a scratch
copy). It gave the same 25 and 17, with the same survivors, so the
instance was left at t0. An inverted ring tag bit is wrong at every
second TURN and right again after an even number of them.

The top's mutants, run with the same bench in the same session
(``--only mutants``, 10 min 47 s), stayed at 30 of 30 and 19 of 20. The
tile's coverage is 99.7% of lines and 99.0% of branches.

The release bar for the tile is therefore open. The sign-off command
replaces a mutant only when its own proof shows that the tile's pins
cannot see it, and these five are visible at the tile's pins; only the
top around the tile hides them. The release run's verdict on it is in
``runs/release-1.rst``.
