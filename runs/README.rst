Runs
====

Every run that decided something has a record in this folder. The table
gives the stage reached and the main figures; timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and the specification's uncertainty,
on ideal clocks before the clock tree. A dash is a figure that the stage
does not give.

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
