ci-1: the CI script in a clean clone
====================================

``bash .ci/run`` ran in a fresh clone of commit 346da47 with an empty
``HOME``, in three lanes of four threads. Every step passed::

   ci: tile-place passed in 149 s
   ci: tile-equivalence passed in 20 s
   ci: early-tile passed in 215 s
   ci: early-top passed in 166 s
   ci: bench-top passed in 773 s
   ci: 778 s in total
   16 passed, 0 failed

The top's bench step includes the mutant check (29 of 30 and 19 of 20
caught, 770 s), which sets the length of the run. The early sign-off of
the tile read its placed DEF (22,978 timed endpoints, two exceptions) and
that of the top its synthesized netlist (14 exceptions, all on the
``hclk``/``clk`` crossings, the reset and ``scan_en``). An earlier trial
of the script failed on the tile's eight scan chains and the tile's
parameter override, both mended before this run. Coverage is not in CI
yet; it joins at RTL freeze.

ci-2
----

After the dont-use fix, ``bash .ci/run`` on a fresh clone of commit
96b8c4e passed all sixteen steps again in 732 s::

   ci: tile-place passed in 150 s
   ci: tile-equivalence passed in 18 s
   ci: bench-top passed in 727 s
   16 passed, 0 failed

ci-3
----

With the coverage check of the top's bench in the checks lane, ``bash
.ci/run`` on a fresh clone of commit 3b2983d passed all seventeen steps
in 756 s::

   ci: coverage-top passed in 110 s
   ci: bench-top passed in 750 s
   ci: 756 s in total
   17 passed, 0 failed

ci-4
----

On a fresh clone of commit 9058d3d, the code of the landing, ``bash
.ci/run`` passed all seventeen steps in 742 s (the top's bench with its
mutants, 738 s, sets the length)::

   ci: bench-top passed in 738 s
   ci: 742 s in total
   17 passed, 0 failed

ci-5
----

On a fresh clone of commit fddbaf6, with the second ECO's flow and both
levels signed off, ``bash .ci/run`` passed all seventeen steps in 734 s
with an empty ``HOME``::

   ci: early-top passed in 155 s
   ci: bench-top passed in 728 s
   ci: 734 s in total
   17 passed, 0 failed

A first try on commit 5dcf2cc ran beside the whole sign-off of the top
on 14 cores, and its step unit-links ran into its 600 s time-out while
building; it was stopped, and is not counted as a result of the code.

ci-6
----

On a fresh clone of commit 761db32, the code of release 1.0, ``bash
.ci/run`` passed all seventeen steps in 837 s, started with an empty
environment but ``PATH``, an empty ``HOME`` and ``TERM=dumb``. It ran
beside the top's record run of release-1 on 10 cores::

   ci: early-top passed in 200 s
   ci: bench-top passed in 828 s
   ci: 837 s in total
   17 passed, 0 failed

ci-7
----

On a fresh clone of commit fd923be, whose code is that of release 1.0,
``bash .ci/run`` passed all seventeen steps in 528 s, started with an
empty environment but ``PATH``, an empty ``HOME`` and ``TERM=dumb``, with
nothing else on the machine::

   ci: early-top passed in 65 s
   ci: bench-top passed in 524 s
   ci: 528 s in total
   17 passed, 0 failed

ci-8
----

On a fresh clone of commit fe9d09f, the first commit with the tile's own
testbench and the tile workload case, ``bash .ci/run`` failed one step of
seventeen in 919 s (empty environment but ``PATH``, empty ``HOME``)::

   ci: unit-sequencer FAILED in 600 s, last lines of build/ci/unit-sequencer.log:
       ERROR 937055:time-out after 600 s
   16 passed, 1 failed

The sequencer unit test replays every folder of ``tests/cases`` that has
a ``setup.hex`` as a single-node job, and took the new tile workload
case, which has no channel rows, for a node case until its time-out.
Commit 3a34f2c takes only folders with ``chan.hex``. Nothing in the
design or the sign-off inputs changed.

ci-9
----

On a fresh clone of commit 3a34f2c, ``bash .ci/run`` passed all
seventeen steps in 555 s, with an empty environment but ``PATH`` and an
empty ``HOME``, and nothing else on the machine. The step bench-tile now
runs the tile's own testbench with its coverage and mutants::

   PASS  bench        14 of 14 items passed, 27 s
   PASS  coverage     3 of 3 items passed, 28 s
   PASS  mutants      2 of 2 items passed, 132 s
   ci: bench-tile passed in 133 s
   ci: bench-top passed in 553 s
   ci: 555 s in total
   17 passed, 0 failed

ci-10
-----

On a fresh clone of commit a79db6b, release 1.2 with its records, ``bash
.ci/run`` passed all eighteen steps in 605 s, with an empty environment
but ``PATH`` and an empty ``HOME``, and nothing else on the machine. The
new step tile-gate runs the root clock gate check, and the tile's
placement now writes the dump of its workload test first::

   ci: tile-place passed in 72 s
   ci: bench-tile passed in 119 s
   ci: tile-gate passed in 6 s
   ci: bench-top passed in 601 s
   ci: 605 s in total
   18 passed, 0 failed

ci-11
-----

On a fresh clone of commit 27ee2df, release 1.3 with its records, ``bash
.ci/run`` passed all eighteen steps in 576 s, with an empty environment
but ``PATH`` and an empty ``HOME``; the chain bench ran beside it. A run
on the commit before, db746be, had failed the lock check of every
sign-off step (23 of 173 locked files changed), because the chain bench's
new runs had extended the locked case ``tests/cases/chain``; 27ee2df
moved them to the new case ``chain_long``. The strip bench now has 12
scenarios::

   ci: unit-strip passed in 4 s
   ci: early-tile passed in 78 s
   ci: early-top passed in 65 s
   ci: bench-top passed in 574 s
   ci: 576 s in total
   18 passed, 0 failed

ci-12
-----

On a fresh clone of commit 0725686, release 1.4's RTL, layout scripts
and bench runs, ``bash .ci/run`` passed all eighteen steps in 724 s,
with an empty environment but ``PATH`` and an empty ``HOME``. The top's
layout and its sign-off run of ``signoff-8`` ran beside it, so the steps
took longer than in ci-11. The strip bench now has 13 scenarios::

   ci: unit-strip passed in 6 s
   ci: early-tile passed in 125 s
   ci: early-top passed in 122 s
   ci: bench-top passed in 721 s
   ci: 724 s in total
   18 passed, 0 failed

ci-13
-----

On a fresh clone of commit de3f7c9, release 1.5's RTL, layout scripts
and bench runs, ``bash .ci/run`` passed all eighteen steps in 690 s,
with an empty environment but ``PATH`` and an empty ``HOME``. The top's
sign-off run of ``signoff-9`` ran beside it. The strip bench now has 19
scenarios::

   ci: unit-strip passed in 14 s
   ci: early-tile passed in 113 s
   ci: early-top passed in 125 s
   ci: bench-top passed in 685 s
   ci: 690 s in total
   18 passed, 0 failed

ci-14
-----

On a fresh clone of commit 55f6e20, in which the tile's unit test runs
both MAC unit counts by default, ``bash .ci/run`` passed all eighteen
steps in 635 s, with an empty environment but ``PATH`` and an empty
``HOME``. The step ``unit-tile`` built and ran ``MAC_UNITS`` = 2 and
``MAC_UNITS`` = 1 (``runs/unit-tile-1.rst``)::

   ci: unit-tile passed in 37 s
   ci: bench-top passed in 629 s
   ci: 635 s in total
   18 passed, 0 failed
