Runs
====

Every run that decided something has a record in this folder. The table
gives the stage reached and the main figures; timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and the specification's uncertainty,
on ideal clocks before the clock tree and on propagated clocks with
extracted wires after routing. Hold is the worst over the corners. A dash
is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `tile-place-1 <tile-place-1.rst>`_
     - epc_tile
     - 02db234
     - placement
     - -12.7
     - -12.7
     - +5.3
     - -
     - -
     - 4,958.7 cells, 8,339.6 core
   * - `top-floorplan-1 <top-floorplan-1.rst>`_
     - epc_top
     - 89de84f
     - global route, provisional tile
     - -
     - -
     - -
     - 387
     - -
     - 15,357 cells and SRAMs
   * - `bench-1 <bench-1.rst>`_
     - epc_top
     - 5035e29
     - RTL bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - `tile-place-2 <tile-place-2.rst>`_
     - epc_tile
     - 96b8c4e
     - placement
     - +43.2
     - 0
     - -
     - -
     - -
     - 5,183 cells, 8,658 core
   * - `top-place-1 <top-place-1.rst>`_
     - epc_top
     - RTL before ef39f5d
     - placement
     - -241.8
     - -23,247
     - -
     - -
     - -
     - 9,856 cells, 153,204 macros
   * - `top-place-2 <top-place-2.rst>`_
     - epc_top
     - 96b8c4e
     - placement, and a trial global route
     - +63.3 (-330 with route wires)
     - 0
     - -
     - 2,418
     - -
     - 11,677 cells, 154,178 macros
   * - `bench-2 <bench-1.rst>`_
     - epc_top
     - ef39f5d
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
   * - `ci-1 <ci-1.rst>`_
     - both
     - 346da47
     - CI: bench, mutants, tile placement, equivalence, early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
   * - `ci-2 <ci-1.rst>`_
     - both
     - 96b8c4e
     - CI, as ci-1
     - -
     - -
     - -
     - -
     - -
     - -
   * - `bench-3 <bench-3.rst>`_
     - epc_top
     - 71e07fa
     - RTL bench after the strip pipelining
     - -
     - -
     - -
     - -
     - -
     - -
   * - `bench-4 <bench-3.rst>`_
     - epc_top
     - 91b0857
     - RTL bench, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - `tile-route-1 <tile-route-1.rst>`_
     - epc_tile
     - e69ae7f
     - GDS, whole sign-off
     - -90.1
     - -1,571
     - +1.4
     - 5 edges
     - 0
     - 64.0% of 8,717 core
   * - `tile-route-2 <tile-route-1.rst>`_
     - epc_tile
     - 6da3929
     - GDS, whole sign-off
     - +9.3
     - 0
     - +10.5
     - -
     - 0
     - 5,451 cells, 63.0% of 8,717 core
   * - `ci-3 <ci-1.rst>`_
     - both
     - 3b2983d
     - CI with coverage
     - -
     - -
     - -
     - -
     - -
     - -
   * - `top-route-1 <top-route-1.rst>`_
     - epc_top
     - 2c3aeae
     - GDS (run B)
     - -47.2
     - -705.9
     - +3.0
     - 0 over tracks
     - 0
     - 169,329 cells and macros
   * - `top-signoff-1 <top-signoff-1.rst>`_
     - epc_top
     - 2c3aeae
     - whole sign-off, stopped in DRC
     - -37.4
     - -
     - -
     - -
     - -
     - -
   * - `top-eco-1 <top-eco-1.rst>`_
     - epc_top
     - a77527f
     - Vt-swap ECO on run B
     - +1.3
     - 0
     - +3.0
     - -
     - 0
     - 179 cells swapped
   * - `tile-signoff-2 <tile-route-1.rst>`_
     - epc_tile
     - b6cc927
     - whole sign-off: SIGNOFF PASS
     - +9.3
     - 0
     - +10.5
     - -
     - 0
     - 5,451 cells
   * - `top-route-2 <top-route-2.rst>`_
     - epc_top
     - 05a854b
     - GDS, ECO, sign-off but DRC: 26 passed, slack and electrical fail
     - +30.6
     - 0
     - -3.9
     - 0 over tracks
     - 0
     - 52,968 cells synthesized
   * - `ci-4 <ci-1.rst>`_
     - both
     - 9058d3d
     - CI on the landing's code
     - -
     - -
     - -
     - -
     - -
     - -

   * - `top-eco-2 <top-eco-2.rst>`_
     - epc_top
     - 10c185f
     - second ECO on top-route-2, routed; slack and electrical pass
     - +30.6
     - 0
     - +0.2
     - 0 over tracks
     - 0
     - 36 cells added, 140 swapped
   * - `top-signoff-2 <top-signoff-2.rst>`_
     - epc_top
     - 10c185f
     - whole sign-off: SIGNOFF PASS, 29 passed
     - +30.6
     - 0
     - +0.9
     - 0 over tracks
     - 0
     - 14,800 um2 of cells
   * - `ci-5 <ci-1.rst>`_
     - both
     - fddbaf6
     - CI on the landing's code
     - -
     - -
     - -
     - -
     - -
     - -
   * - `rebuild-1 <rebuild-1.rst>`_
     - both
     - 4bf9e4f
     - clean rebuild and make signoff: same layouts, both SIGNOFF PASS
     - +20.3
     - 0
     - +0.2
     - -
     - -
     - -
   * - `mutants-tile-3 <mutants-tile-3.rst>`_
     - epc_tile
     - d48bda4
     - mutants by the top-level bench alone: 25 of 30, 17 of 20; five
       survivors proved unobservable
     - -
     - -
     - -
     - -
     - -
     - -
   * - `tile-route-3 <tile-route-3.rst>`_
     - epc_tile
     - 6041280
     - routed, LVT clock tree up to BUFx24
     - +16.7
     - 0
     - +13.1
     - 0
     - 0
     - 5,452 design
   * - `top-route-3 <top-route-3.rst>`_
     - epc_top
     - 9aca155
     - routed with both ECO rounds; scan chains reordered after the tree
     - +33.2
     - 0
     - +6.8
     - 3,310 at global route
     - 0
     - 169,085 design
   * - `release-1 <release-1.rst>`_
     - both
     - d57d2a4, 761db32
     - release 1.0 from a clean checkout: own checks and views pass; tile
       SIGNOFF PASS, tile release FAIL on mutants alone; top release FAIL on levels alone (the tile's release run)
     - +55.4
     - 0
     - +8.0
     - -
     - 0
     - 13,301 um2 of top cells
   * - `ci-6 <ci-1.rst>`_
     - both
     - 761db32
     - CI on the release's code
     - -
     - -
     - -
     - -
     - -
     - -
   * - `mutants-tile-4 <mutants-tile-4.rst>`_
     - both
     - 7001b2a and an unmerged bench change
     - a tile-pin monitor in the top-level bench: tile mutants 26 of 30
       by the bench alone, but sign-off's design check fails it at both
       levels; not taken
     - -
     - -
     - -
     - -
     - -
     - -
   * - `signoff-3 <signoff-3.rst>`_
     - both
     - 761db32, 7001b2a
     - top DRC with ``--seed 2`` PASS on 546 more windows; ``make
       signoff`` from a clean checkout: tile SIGNOFF PASS, top cut off by
       a machine shutdown with every ended check passed
     - -
     - -
     - -
     - -
     - 0
     - -
   * - `signoff-4 <signoff-4.rst>`_
     - both
     - 41907ff (layouts of 761db32)
     - ``make signoff`` from a clean checkout to its end: tile and top
       SIGNOFF PASS, own checks pass; release runs: tile FAIL on mutants
       alone, top FAIL on levels alone (the tile's release run); top DRC
       with ``--seed 3`` and ``--seed 4`` PASS
     - +55.4
     - 0
     - +8.0
     - -
     - 0
     - 13,301 um2 of top cells
   * - `ci-7 <ci-1.rst>`_
     - both
     - fd923be
     - CI on the release's code, after signoff-4
     - -
     - -
     - -
     - -
     - -
     - -
   * - `tile-bench-1 <tile-bench-1.rst>`_
     - epc_tile
     - 83e8c1a (layouts of 761db32)
     - the tile's own testbench as its level's bench: SIGNOFF PASS with
       ``--record``; 100% of lines and branches, mutants 29 of 30 and 18
       of 20; tile power 7.491 mW, top 199.143 mW
     - +17.9
     - 0
     - +12.4
     - -
     - 0
     - 5,414.8 um2 of tile cells
   * - `signoff-5 <signoff-5.rst>`_
     - both
     - fe1ab4d (layouts of 761db32)
     - release 1.1: ``make signoff`` from a clean checkout to its end,
       then both release runs and the views: tile and top SIGNOFF PASS
       in the normal and the release run, own checks pass
     - +55.4
     - 0
     - +8.0
     - -
     - 0
     - 13,301 um2 of top cells
   * - `ci-8 <ci-1.rst>`_
     - both
     - fe9d09f
     - CI failed unit-sequencer: the test took the tile workload case for
       a node case
     - -
     - -
     - -
     - -
     - -
     - -
   * - `ci-9 <ci-1.rst>`_
     - both
     - 3a34f2c
     - CI passes, 17 steps in 555 s, with the tile's own bench, coverage
       and mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - `power-1 <power-1.rst>`_
     - both
     - 169a34e
     - power of release 1.1 by group and by unit, at idle and full load;
       rows add up to the totals, the summary fails on a bad breakdown
     - -
     - -
     - -
     - -
     - -
     - -
   * - `power-2 <power-2.rst>`_
     - epc_tile
     - 09a9a15
     - first attempt: a clock gate for each MAC stage; tile at full load
       7.271 to 7.085 mW after the tree, kept
     - -
     - -
     - -
     - -
     - -
     - -
   * - `power-3 <power-3.rst>`_
     - epc_tile
     - 04c690f
     - second attempt: BUFx6f leaves in the tile's tree; 7.111 mW after
       the tree, 15 ps later, dropped
     - -
     - -
     - -
     - -
     - -
     - -
   * - `power-4 <power-4.rst>`_
     - both
     - 994a8bc
     - third attempt: tile layout priced by its workload; routed, node
       at full load 130.341 to 124.3 mW (-4.6%)
     - +15.0
     - 0
     - +10.5
     - -
     - 0
     - 5,442 um2 tile cells
   * - `signoff-6 <signoff-6.rst>`_
     - both
     - 994a8bc
     - release 1.2: make signoff with --record from a fresh clone, then
       both release runs and the views: tile and top SIGNOFF PASS in the
       normal and the release run, own checks pass; full load 124.333 mW
     - +47.6
     - 0
     - +10.4
     - -
     - 0
     - 14,127 um2 of top cells
   * - `top-route-4 <top-route-4.rst>`_
     - epc_top
     - 392215c
     - release 1.3: the top laid out anew with the strip's two mends, both
       ECO rounds; the second places port hold buffers at a tile's pin
     - +68.3
     - 0
     - +7.4
     - 9,436 tracks at global route, none short
     - 0
     - 54,396 cells synthesized
   * - `signoff-7 <signoff-7.rst>`_
     - both
     - 28e8f8b
     - release 1.3: make signoff with --record from a fresh clone, then
       both release runs and the views: tile and top SIGNOFF PASS in the
       normal and the release run, own checks pass; full load 123.777 mW
     - +75.6
     - 0
     - +7.7
     - -
     - 0
     - 13,300 um2 of top cells
   * - `ci-10 <ci-1.rst>`_
     - both
     - a79db6b
     - CI passes, 18 steps in 605 s, with the root clock gate check
     - -
     - -
     - -
     - -
     - -
     - -
   * - `ci-11 <ci-1.rst>`_
     - both
     - 27ee2df
     - CI passes, 18 steps in 576 s, after the chain bench's new runs
       moved off the locked case
     - -
     - -
     - -
     - -
     - -
     - -
   * - `top-route-5 <top-route-5.rst>`_
     - epc_top
     - b73444f
     - release 1.4: the top laid out anew with the strip's third mend;
       the second ECO places repeaters beside their drivers after two
       halfway repeaters broke the slew limit, and moves one driver to
       SLVT after routing
     - +40.3
     - 0
     - +8.1
     - -
     - 0
     - 54,142 cells synthesized
   * - `signoff-8 <signoff-8.rst>`_
     - both
     - b73444f
     - release 1.4: normal runs with --record, own checks and release
       runs in a fresh clone, then the views: tile and top SIGNOFF PASS
       in the normal and the release run, own checks pass; full load
       124.504 mW
     - +47.6
     - 0
     - +8.2
     - -
     - 0
     - 14,315 um2 of top cells
   * - `ci-12 <ci-1.rst>`_
     - both
     - 0725686
     - CI passes, 18 steps in 724 s, beside the top's sign-off
     - -
     - -
     - -
     - -
     - -
     - -
   * - `top-route-6 <top-route-6.rst>`_
     - epc_top
     - 2ebb691
     - the passed-by window by arrival: 84 more flops, chains of 549;
       slack and electrical pass; a sign-off of it was stopped when the
       head's start order by number was found
     - +30.3
     - 0
     - +10.1
     - -
     - 0
     - 55,204 cells synthesized
   * - `top-route-7 <top-route-7.rst>`_
     - epc_top
     - 8d10ea9
     - release 1.5: the head's start order by arrival; twelve long nets
       broke the slew limit under one BUFx4, and nets routed over 150 um
       now get two BUFx12f repeaters
     - +52.3
     - 0
     - +5.5
     - -
     - 0
     - 54,999 cells synthesized
   * - `ci-13 <ci-1.rst>`_
     - both
     - de3f7c9
     - CI passes, 18 steps in 690 s, beside the top's sign-off
     - -
     - -
     - -
     - -
     - -
     - -
   * - `signoff-9 <signoff-9.rst>`_
     - both
     - 8d10ea9
     - release 1.5: normal runs with --record, own checks and release
       runs in a fresh clone, then the views: tile and top SIGNOFF PASS
       in the normal and the release run, own checks pass; full load
       124.153 mW
     - +58.8
     - 0
     - +5.7
     - -
     - 0
     - 14,341 um2 of top cells
   * - `unit-tile-1 <unit-tile-1.rst>`_
     - epc_tile
     - 55f6e20
     - the tile's unit test at MAC_UNITS = 2 and 1 by default: both pass;
       a fault that leaves out the single unit's schedule fails the
       MAC_UNITS = 1 run with 550 errors
     - -
     - -
     - -
     - -
     - -
     - -
   * - `ci-14 <ci-1.rst>`_
     - both
     - 55f6e20
     - CI passes, 18 steps in 635 s; unit-tile runs both MAC unit counts
     - -
     - -
     - -
     - -
     - -
     - -
