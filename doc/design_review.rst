Design review
=============

The architecture plan was reviewed against the requirements before any
design work. Each finding below is a concrete case that failed on the
plan, with its fix in the specification and the test or run that must show
the fix. Findings R16 to R21 came from a second reading of the plan and
are handled the same way. R22 was found by the chain bench, and R23 by
the four-state reset check of the top's netlist. R24 to R26 come from the
records of the routed levels, R27 from sign-off's electrical check of
the release build, and R28 from the tile's release run. R29 to R33 come
from the power review of release 1.1 (``runs/power-1.rst``) and the work
on release 1.2, R34 and R35 from faults seen at the node's ports with
legal input after release 1.2, and R36 to R38 from faults of their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A middle node at 16 layers staged every Gram and eigenvector message
       in single 64-bit and 32-bit macros, about 1,180 cycles against 800.
     - serious
     - Macro pairs form 128-bit and 64-bit banks with two slots each.
       Beats go from the FIFO straight to the tiles and the next link while
       the tiles are free; staging is used only while they are busy.
     - ``relay_cycles`` in the relay run; the stalls run
   * - R2
     - A pivot of (400,000, 300,000) overflowed the CORDIC. Pass 2 saw the
       gain K, and pairs with A[q][q] < A[p][p] needed 169 degrees.
     - serious
     - Inputs scaled to 1/8..1/4 of full scale, inter-pass stage removing
       gain and shift, vectoring on (abs(d), 2 abs(b)) with theta taking
       the sign of d, c = 1 and s = 0 for a zero pivot.
     - model rotation checks; CORDIC unit test; every tail run
   * - R3
     - P = H V D left out V^H, so output layers were eigenmodes in Jacobi
       order and layer 0 had about 0 dB of signal to interference.
     - serious
     - P = H V D V^H in a Y stage and a P stage, with row i of V kept in
       tile i.
     - model check against a double-precision regularized inverse; bench
       comparison with the model
   * - R4
     - Throughput figures counted queueing: about 28,000 cycles at a tail
       that completes a subband every 9,700.
     - serious
     - ``tail_cycles`` and ``relay_cycles`` as defined in the
       specification.
     - workload and relay runs
   * - R5
     - Odd L gated off the pad column, and at L = 2 a ring member read a
       gated tile.
     - serious
     - Active width L' = L + (L mod 2), zero pad column with V = e_pad, no
       ring shift at L' = 2.
     - layer runs at L = 1, 2, 7, 8, 15, 16
   * - R6
     - A one-sided reset deadlocked the credit loop or overflowed a FIFO,
       and an AHB write right after ``hresetn`` was lost.
     - serious
     - Node and peer readies per link, credits from zero refilled once both
       are ready, aborts, ``hresetn`` released on ``hclk``.
     - reset runs with each reset alone in traffic and a transfer in the
       first cycle after it
   * - R7
     - Tiles gated off at L = 8 never saw the synchronous reset and kept
       stale valid flags.
     - serious
     - The synchronized reset is ORed into every clock-gate enable and
       lasts at least 4 cycles; the active flag is on the ungated clock.
     - reset at L = 8 followed by L = 16; four-state check after reset
   * - R8
     - Register writes and one-sided resets changed L or ``sigma2`` in the
       middle of a subband.
     - serious
     - Per-subband shadows, L in the Gram header with mismatch handling,
       handshake ends reset by either reset, reload after ``rst_n``.
     - configuration run with mid-subband writes and ``hresetn`` alone
   * - R9
     - Tile root clock gates stayed open at idle, about 16% of full-load
       power against 15%.
     - serious
     - Root gate enabled by the active position and a tile phase.
     - idle and workload power
   * - R10
     - A column shift after apply needed a 385-bit ring, which the wrap
       channel could not route.
     - serious
     - Final entries go over the ring as they are produced, about 105 bits
       a link; ring pins at the strip-facing end.
     - global route of the top
   * - R11
     - The phase rotation had no free CORDIC slot, so the step grew.
     - minor
     - A replay datapath forms e^(-j phi) from pass 1's direction bits.
     - ``tail_cycles``
   * - R12
     - 100 ps of skew breaks the sign-off window for port registers.
     - minor
     - The ``clk`` port registers form one skew group within 50 ps of
       their mean.
     - sign-off clocks check of the top
   * - R13
     - 16-beat link FIFOs cost a third of the top's cells.
     - minor
     - 8-beat FIFOs, which cover the 7-cycle credit loop.
     - cell count of the first synthesis
   * - R14
     - Equal layer columns give lambda slightly negative, and
       ``sigma2`` = 0 then gives a wrong-signed precoder.
     - minor
     - lambda clamped at zero, ``sigma2`` at least 1 LSB (0 gets ERROR),
       D saturating.
     - extreme-data run
   * - R15
     - A fully registered AHB slave cannot insert a wait state or give the
       two-cycle ERROR response.
     - minor
     - The AHB outputs pass a register-select multiplexer after their
       flops.
     - register run with ERROR responses
   * - R16
     - Tail and middle nodes each staged two Grams while their tiles held a
       third waiting for credits, and eigenvector slots filled up, so the
       chain deadlocked.
     - serious
     - A head starts a subband only while fewer than two earlier ones have
       yet to load their eigenvectors. Eigenvector work goes first.
     - workload and stalls runs; chain bench run ``chain``
   * - R17
     - The D beats of a staged eigenvector message did not fit in its
       staging slot and were overwritten by the next message.
     - serious
     - D beats of a staged message go to the spare words of the
       channel-row buffer.
     - stalls run with a second message while the tiles are busy
   * - R18
     - A reset two nodes away aborted a subband only at its neighbours, and
       the next node misframed every later message.
     - serious
     - A node whose peer's ready falls drops its own ready on the opposite
       link for 16 cycles, so the abort travels along the chain.
     - reset runs with a peer reset; chain bench run ``chain_reset``
   * - R19
     - A message dropped for a layer-count mismatch left its subband
       waiting in every other node.
     - serious
     - An abort message for that subband is sent both ways.
     - mismatch run; chain bench run ``chain_mismatch``
   * - R20
     - The asynchronously asserted core reset reached synchronous resets
       and clock-gate enables at no fixed time.
     - serious
     - The core reset passes two plain flops for both edges.
     - crossing check; reset runs
   * - R21
     - With odd L, stale coefficients in the unused lane of layer L made
       the padded Gram matrix non-Hermitian.
     - serious
     - Entries of layer L and above are forced to zero as they are read
       from the channel-row buffer.
     - layer runs at odd L with non-zero unused lanes
   * - R22
     - A core reset of one node restarts its subband count at 0 while its
       neighbours keep theirs, so later messages pair with the wrong
       channel rows unless every node is reset.
     - serious
     - NEXT_SUBBAND (0x024) gives the next subband to start its number.
       The host reads it at a neighbour and writes it to the reset node
       while its core is in reset. A Gram message for a free slot that is
       not the next subband to arrive is a mismatch: dropped, ERROR bit 0,
       aborted both ways.
     - chain bench run ``chain_reset``: the head is reset while the
       fourth subband's Gram message is under way, realigned from the
       first middle node while in reset, and two more subbands match at
       every node; strip and register unit tests
   * - R23
     - Both resets held for their shortest 4 cycles from an unknown
       power-up state: the core side of the register crossing left its
       reset about one ``hclk`` edge in, while the fabric side's echo had
       no reset value. The unknown echo reached the clear of the core
       side's toggles and stayed in the toggle handshake, so STATUS,
       ERROR, DONE, ABORTS and SHIFT read unknown. The RTL run hid it,
       because an ``if`` on an unknown takes its else branch.
     - serious
     - Each side's reset holds its own echo low, so the other side reads
       a known echo before it leaves a reset of the shortest length. The
       handshake toggles stay cleared by the exchange alone, so a reset of
       one side still shows no toggle moving back.
     - four-state check of the top's netlist; register unit tests in four
       states from the shortest resets, released together and in either
       order, which fail on any unknown exchange or toggle bit read by a
       side out of reset
   * - R24
     - The top's insertion delay read 585.4 ps midway and 623.8 ps late
       against 595 ps. The tile's own tree took about 295 ps of it, in
       nine RVT stages of at most ``BUFx12f`` below two levels of clock
       gates, and three attempts had changed only cell flavours on the
       top's tree.
     - serious
     - The tile's tree is built of LVT buffers up to ``BUFx24``, with
       fewer and stronger stages: the tile's insertion delay falls from
       295 to 215 ps, the top's to 497.7 ps midway and 535.7 ps late.
     - ``make clock-check`` in tile-route-3 and top-route-3, and in the
       release run
   * - R25
     - The routed top held 20,484 hold buffers, 13,343 of them driving
       another. The largest class was scan shift: the chains were stitched
       by location before the tree, so 9,453 of 17,093 links joined flops
       on different leaf clock nets with a common driver near the root.
     - moderate
     - The chains are reordered by leaf clock net after the tree and before
       repair (``scan_reorder.tcl``). With the faster tile tree, the top
       holds 6,231 hold buffers, 424 of them on scan paths.
     - ``hold_classes.tcl`` on the routed top before and after
       (top-route-3); scan shift check through all 224 chains in the
       release run
   * - R26
     - At a release only the top-level testbench counts for the tile's
       mutants, and it catches 25 of 30, under the bar of 26. None of the
       five survivors changes a value at the node's ports.
     - moderate
     - None in the design: each survivor has a proof that no input at the
       node's ports can show it, which fails on a visible mutant. The
       tile level is now judged by a bench at its own pins (R28).
     - ``tests/mutants/*.py`` (with and without ``--bad``); tile mutants
       with the mutant in t0 and in t1 (mutants-tile-3, mutants-tile-t1);
       a tile-pin monitor that reached 26 of 30 but failed sign-off's
       design check (mutants-tile-4); the tile's release run of
       signoff-4, which fails on this item alone
   * - R27
     - Sign-off's electrical check of the clean build of d57d2a4 found the
       input ``prec_out_ready`` driving a ``NOR2x1`` with no buffer
       between. The flow's port buffering had inserted 669 input buffers
       at placement and passed over this port without a message; the
       cause inside that step was not found.
     - minor
     - The second ECO round on the routed top buffers every input port
       that reaches a cell other than a buffer, clock ports and the
       constant ``test_mode`` and ``scan_en`` aside, beside the load
       nearest to the pin (commit 761db32).
     - sign-off's electrical check in the record and release runs of
       release-1
   * - R28
     - The tile is handed off as a macro with its own views, yet its level
       was verified only where it stands, through the node's ports. Five of
       the tile's 30 mutants change values at its pins that the node
       hides, so the tile's release run failed at 25 of 30 (signoff-4).
     - moderate
     - The tile testbench verifies the tile at its own pins, from its
       description and the reference model, and judges the tile level. Its
       writing also fixed four gaps in the tile's description: the cycle of
       ring rows, outputs that hold, GRAM spacing on one entry, and what a
       reset does to the data registers.
     - tile testbench, eleven runs: 100% of lines and branches, mutants 29
       of 30 and 18 of 20 (tile-bench-1); the tile's release run of
       signoff-5
   * - R29
     - At full load each MAC unit clocked all its pipeline registers in
       48.5% of the cycles while it issued in 44.1%, and stage 0 loaded
       zero operands in between, so that the products fell to zero and
       rose again at every burst. The MAC units take 66% of the tile.
     - moderate
     - A clock gate for each MAC stage, opened by the valid operation that
       the stage takes in (release 1.2).
     - power-2 and signoff-6 (``make power``); the benches, coverage and
       mutants of both levels
   * - R30
     - Mutants 106 and 108 of the tile's root clock enable keep the root
       clock running and change nothing else, so both testbenches pass
       them: a power bug of that kind would go unseen.
     - moderate
     - A checker bound beside the tile bench fails any root clock edge in
       a cycle where the tile description leaves the tile without work.
     - ``make tile-gate-check`` and CI step ``tile-gate``: 11 runs pass,
       both mutants caught; sign-off's draw still counts them as survivors
   * - R31
     - The top's ``rtl`` check rests 105 of its 58,588 compare points on
       20,000 random cycles (the CORDIC gain product ``gain_size`` and
       what follows it), and the README did not say so.
     - minor
     - None in the design. The README lists it as a weakness, with the
       points and the reason.
     - sign-off's note in the top's run of signoff-6
   * - R32
     - With the priced tile, flat timing at the fast corner read -1.2 ps
       of hold on port paths (``scan_in`` into tile b4, ``chan_in_data``
       into the row port) that the top alone read above its 15 ps ECO
       margin.
     - minor
     - The top's ECO pads port paths to 25 ps (43 hold buffers).
     - ``make flat-timing`` in signoff-6
   * - R33
     - The floorplan check's chain trace followed BUF, INV and HB cells
       only, so a chain whose scan path got a CKINVDC inverter in repair
       read as broken after 130 flops.
     - minor
     - The trace follows CKINV cells too, as the scan reorder and share
       checks did.
     - ``make tile-check`` on the priced tile, chains 5,562 of 5,562
   * - R34
     - A subband whose rows were still arriving, or not yet begun, when
       its abort or a peer's fall reached a middle or tail node kept its
       slot once its rows were in, because an abort freed only complete,
       sent and final slots, and no Gram message for it ever came. After
       an upstream reset and realignment, or an abort before its rows,
       STATUS.held stayed at 1 and the row port refused the slot's next
       subband, 18 later, for good; an early Gram message of that later
       subband was taken with the old rows.
     - serious
     - Gram messages arrive in subband order, so taking the Gram message
       of subband n frees every complete slot after the last subband
       taken and before n, and ABORTS counts it (strip guide, "Mismatch
       and aborts"; interface, "Roles"). R38 gives the window its present
       form.
     - strip bench scenarios "tail, a subband passed by after an upstream
       fall" and "middle, a subband aborted before its rows"; chain bench
       runs ``chain_drop_arriving``, ``chain_drop_before_rows``,
       ``chain_abort_before_rows`` and ``chain_drop_early_gram``, each
       failing on the RTL before the fix; signoff-7
   * - R35
     - The strip read the live copy of CTRL's role for subbands that had
       already started. An ``hresetn`` at a head put role 0 (middle) into
       the core during an eigenvector message, so the head forwarded the
       rest upstream without a header, or waited for an upstream credit
       that a chain head never gets and stopped the chain.
     - serious
     - The role is copied into an 18-entry table when a subband starts,
       and its later jobs, its messages and the direction of its aborts
       take it from there; the downstream parser keeps its forward choice
       from header to last beat.
     - strip bench scenarios "head, role reset to middle during a return"
       and "middle turned head, then a waiting Gram message mismatches";
       chain bench runs ``chain_fabric_reset_return`` and
       ``chain_fabric_reset_forward``, both failing on the RTL before the
       fix; signoff-7
   * - R36
     - The passed-by window of R34 ran by number from the last subband
       taken, which a core reset set to 17 and a renumbering left as it
       was. Realigned to 3 with its buffer filled past the wrap, a node
       freed the slots of the subbands after 17 when it took the Gram
       message of 3, and their own Gram messages then met free slots and
       were handled as mismatches, with abort messages upstream.
     - serious
     - The window starts at the oldest waiting subband, and a staged slot
       has a state of its own and does not wait. R38 replaces the start
       with an order by arrival.
     - chain bench runs ``chain_realign_fill_middle``,
       ``chain_realign_fill_tail``, ``chain_renumber_fill_middle`` and
       ``chain_renumber_fill_tail``, each failing on the RTL before the
       fix
   * - R37
     - A Gram message was staged while CTRL.enable was low, and a staged
       subband copies the role of CTRL. After an ``hresetn`` at a tail, a
       message staged before the host wrote CTRL back took role 0
       (middle), and its forward job waited for credits on a down link
       that the tail does not have, with the tiles busy for good.
     - serious
     - Staging waits for CTRL.enable like a job, so no subband starts
       before the host has written CTRL after an ``hresetn`` (strip guide,
       "Choosing jobs"; interface, "Roles" and "Registers").
     - strip bench scenario "tail, hresetn during a tail job before the
       next Gram message", failing on the RTL before the fix
   * - R38
     - The window of R36 still ran by subband number from the oldest
       waiting subband. A NEXT_SUBBAND write that gave the next subband a
       free slot numbered among waiting ones, left by an abort or by an
       earlier write, put it inside the window of a later Gram message,
       which freed its slot, and its own Gram message was then handled as
       a subband mismatch. A head walked its own subbands by slot number,
       so after such writes it sent their Gram messages out of the order
       in which the rows came in, and downstream nodes passed the earlier
       ones by.
     - serious
     - The slot table ranks its held slots by the arrival of their rows.
       A taken Gram message frees the complete slots ranked before its
       own, and a head or single node starts its oldest waiting subband
       (strip guide, "Choosing jobs" and "Mismatch and aborts"; interface,
       "Roles" and "Subband numbers").
     - strip bench scenarios "middle, abort of 4 ahead of the Gram message
       of 3, then a new 4 in its slot", "tail, abort of 4 ...", "middle,
       renumbered to 10 and then to 7 while subbands wait" and "tail,
       renumbered to 10 ...", "head, renumbered to 10 and then to 7
       while its subbands wait" and "single, renumbered to 10 ..."; chain
       bench runs ``chain_abort_renumber_middle``,
       ``chain_abort_renumber_tail``, ``chain_renumber_waiting_middle``,
       ``chain_renumber_waiting_tail`` and
       ``chain_renumber_waiting_head``; each failing on the RTL before the
       fix
