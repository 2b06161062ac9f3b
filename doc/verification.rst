Verification
============

The top-level testbench ``epc_tb`` (``tb/epc_tb.sv``) drives one
``epc_top`` as the node under test, together with models of everything
around it: the upstream and downstream neighbours on the chain links, the
channel-row source, the precoder-row sink and an AHB-Lite master. It is
written from the specification and the interface description alone, and it
compares every output beat with vectors that the reference model writes to
``tests/cases/``. Each run ends with ``BENCH PASS``, or with ``BENCH FAIL``
and the first failed check.

Bench structure
---------------

=========================  ===================================================
File                       Content
=========================  ===================================================
``tb/epc_tb.sv``           clocks and resets, vector loading, scoreboard,
                           register checks, the runs
``tb/epc_link_peer.sv``    one neighbour on a chain link: credits, ready,
                           send gaps, credit delays, link protocol checks
``tb/epc_row_source.sv``   channel rows on ``chan_in``, with optional gaps
``tb/epc_ahb_master.sv``   AHB-Lite master, bus ``ahb_hready`` and the check
                           of every response
=========================  ===================================================

The bench drives and samples on the falling edge of each clock, and the
design samples on the rising edge, so that no value is read in the same
instant as it changes. One step on each falling edge of ``clk`` runs the
neighbours, the row source, the precoder sink and the scoreboard in a fixed
order. The test sequence waits on events raised after that step (and after
each step of the AHB-Lite master on ``hclk``), never on the clock edges
themselves. Both simulators therefore produce the same cycle counts.

``clk`` runs at the period given by ``+period_ns``. ``hclk`` runs at 4 ns,
starts 1.3 ns after time zero and drifts against ``clk`` because the ratio
of the periods is not an integer. ``rst_n`` is asserted 0.3 of a period
after a clock edge, held for at least 6 cycles and released on a falling
edge of ``hclk``. ``hresetn`` is released on a falling edge of ``hclk``,
together with the first address phase when a run puts a transfer in the
first cycle after it. ``scan_en``, ``test_mode`` and ``scan_in`` are held
at 0.

Vectors
-------

A run loads a case with ``$readmemh`` from ``tests/cases/CASE/``, checks
that every file holds exactly the beats that ``setup.hex`` states, and
checks that the link files consist of whole messages. A subband gives
precoder output when it has an eigenvector message in ``dn_rx.hex`` or
``up_tx.hex``, or always at a single node. The number of precoder beats
must agree with that.

The node numbers its subbands in the order in which their rows arrive,
from 0 after each core reset and from the written value after a write of
NEXT_SUBBAND. The bench keeps the same count and rewrites the subband field
of every header, sent and expected, to it. Cases can therefore follow one
another without a reset, and a case can be repeated. A run can also use
only the first subbands of a case.

The neighbours follow simple rules. The upstream neighbour sends the Gram
message of a subband once that subband's rows have been taken. The
downstream neighbour answers each Gram message that the node sends with
the next eigenvector message, after a delay that the run sets. A bench
neighbour returns a credit 2 cycles after each beat unless a run sets
random credit delays.

Checks
------

======================  ======================================================
Stream or port          Check
======================  ======================================================
``prec_out``            Every beat equals the vector, in subband order.
                        ``prec_out_valid`` and the data hold until
                        ``prec_out_ready``. Rows that an abort cuts must
                        continue with zero beats up to 64.
``dn_tx``, ``up_tx``    A header must equal the header of a pending expected
                        message, and every following beat must match
                        exactly. Messages of one kind keep their order.
                        The order between kinds on one link is free,
                        because the specification does not fix it.
link credits            No beat without a credit, never more than 8 credits
                        held, no credit or beat while the link is down. After
                        every case all 8 credits are back at each sender.
link readies            After a neighbour's ready falls, the node's ready on
                        the other link falls within 8 cycles and stays low
                        for 16 to 20 cycles. The ready on the same link stays
                        high.
core reset              From the fourth cycle after ``rst_n`` falls until it
                        rises, ``chan_in_ready``, ``prec_out_valid``,
                        ``up_tx_valid``, ``dn_tx_valid``, both credits and
                        both node readies are low. Out of reset no control
                        output is unknown.
register responses      A read has exactly one wait state and a write at most
                        one, a write of NEXT_SUBBAND exactly one. ERROR
                        takes two cycles, the first with ``ahb_hreadyout``
                        low. IDLE and BUSY get a zero-wait OKAY.
registers after a case  STATUS (core ready, both link states, not busy, no
                        subbands held), CTRL, LAYERS and SIGMA2 as written,
                        ERROR as the case expects (then cleared by W1C),
                        DONE and ABORTS advanced by the case, SHIFT equal to
                        the shift in the eigenvector header of the last
                        subband, as sent at a tail or received at a middle
                        or head node, and NEXT_SUBBAND equal to the bench's
                        next subband number modulo 18.
head start rule         A head sends the Gram message of a subband only while
                        fewer than two earlier subbands wait for their
                        eigenvectors.
row buffer              The rows of a subband enter only after the subband
                        eighteen places earlier has started its precoder
                        output.
watchdog                Each case has a time-out, and each run a cycle limit.
                        A stall ends the run with the case's progress.
======================  ======================================================

Status registers return a copy up to 32 ``hclk`` cycles old, so the bench
waits 40 ``hclk`` cycles after a write before it reads a value that the
write changes.

Runs
----

Sign-off runs the bench once for each plusargs entry below, with
``+period_ns`` added last.

========================  ====================================================  ==================
Plusargs                  What the run does                                     Covers
========================  ====================================================  ==================
``+test=workload``        Tail, L = 16, the first three subbands of             R4, R11, full-load
                          ``workload`` back to back. The upstream neighbour     power
                          keeps the next Gram message waiting. Prints
                          ``tail_cycles``.
``+test=relay``           Middle node, L = 16, ``relay``, each subband          R1, R4, roles
                          arriving after the previous one has left, with no
                          stalls. Prints ``relay_cycles``. Then ``head`` twice
                          as a head, with eigenvectors 600 cycles after each
                          Gram message, so that the third subband meets the
                          start rule.
``+test=partial``         Middle node, L = 8, one subband of ``partial`` whose  R9, partial-load
                          eigenvectors return 9,000 cycles after its Gram       power
                          message, then the rest of an 11,000-cycle period.
``+test=idle``            Tail, L = 16, links up, no subband for 5,000 cycles,  R9, idle power
                          with a register read or write every 250 cycles.
``+test=registers``       Every register at reset, every writable value (with   R14, R15,
                          non-zero ``ahb_hburst`` and ``ahb_hprot``), refused   R22
                          values (LAYERS 0, 17 and 31, SIGMA2 0, NEXT_SUBBAND
                          18 and 31), writes to read-only registers, unlisted
                          and misaligned addresses (0x02C among them), byte,
                          halfword and doubleword transfers, IDLE, BUSY and
                          unselected transfers, back-to-back transfers with
                          an ERROR between them, and a read in the first
                          cycle after ``hresetn``. Each NEXT_SUBBAND value
                          from 0 to 17 is written with one wait state and
                          read back 40 ``hclk`` cycles later, and of two
                          writes back to back the later one is read. Byte,
                          halfword, doubleword and misaligned accesses to
                          NEXT_SUBBAND get ERROR. NEXT_SUBBAND keeps its
                          value through ``hresetn``, and reads 0 while the
                          core is in reset and after it.
``+test=reset_core``      ``rst_n`` alone during a forward pass, and again      R6, R7, R8, reset
                          during precoder output, each followed by the same     rules
                          case with its first row beat in the first ready
                          cycle and a register write in the first ``hclk``
                          cycle after ``rst_n`` rises. The first case after
                          the second reset follows a NEXT_SUBBAND write of 11
                          while ``rst_n`` is low, so its first ``dn_tx`` and
                          ``up_tx`` headers must carry 11, where those after
                          the first reset carry 0. Then ``rst_n`` during an
                          L = 8 subband, L = 16 written in the first cycle
                          after it, and a subband at L = 16.
``+test=reset_fabric``    Three register writes during a subband, the last      R6, R8
                          still crossing when ``hresetn`` falls. CTRL is
                          written in the first cycle after ``hresetn`` rises.
                          The running subband must finish unchanged, and the
                          next one must run at the reset values (L = 16).
``+test=reset_peer``      The upstream neighbour resets (ready low for 20       R6, link rules,
                          cycles) during a Gram message, then the downstream    zero fill
                          neighbour resets while the node sends one, then the
                          upstream neighbour resets again while the tenth
                          precoder beat leaves. Each reset aborts the
                          subband in flight, which sets ERROR.abort and
                          raises ABORTS by one, and the rows cut by the last
                          one must end in zero beats. Credits flow in the
                          first cycle of link-up, and the next subband must
                          be exact.
``+test=layers``          Tail at L = 15, 7, 8, 2 and 1, then ``single``.       R5, R8
                          During each subband the next case's LAYERS, SIGMA2
                          and role are written. Each subband must still match
                          its own vectors.
``+test=extremes``        Tail with ``zero``, ``fullscale``, ``equalcols``,     R2, R14,
                          ``sigma`` and ``negative``, then ``saturate`` as a    saturation
                          middle node.
                          Before ``equalcols`` a write of SIGMA2 = 0 must get
                          ERROR and change nothing.
``+test=stalls``          Middle node, ``relay`` twice. All rows arrive first   R1, row buffer,
                          (STATUS must show four subbands held), then the four  subband numbers
                          Gram messages back to back. Row gaps of 30%, link
                          send gaps of 25%, credit delays of 1 to 12 cycles
                          and ``prec_out_ready`` low 40% of the time. Later
                          subbands and eigenvectors therefore arrive while the
                          tiles are busy. Then ``partial`` ten times with the
                          rows of all twenty subbands offered at once, so that
                          the buffer fills and the subband numbers wrap. Last,
                          ``middle_11`` twice with the Gram messages held
                          until all rows are in, so that eigenvector messages
                          at L' = 12 are staged and read back.
``+test=mismatch``        ``mismatch``: the subband whose upstream header says  layer mismatch,
                          L = 8 is dropped with its credits returned and an     abort messages,
                          abort goes both ways (ERROR.mismatch). A write        R15
                          behind another slave's wait states must not reach
                          ERROR. Then ``relay`` twice with a header of unknown
                          kind, an abort from downstream for the second
                          subband (passed upstream), one from upstream for
                          the third (passed downstream), and the Gram message
                          of the first subband sent again after the node has
                          passed it on. Then NEXT_SUBBAND is written with 13,
                          and one subband of ``relay`` runs. While the node
                          passes its eigenvectors upstream, a Gram message
                          for subband 4 arrives, which the node neither
                          holds nor takes next. It must be dropped with its
                          credits returned and aborted both ways
                          (ERROR.mismatch). Last, NEXT_SUBBAND is written
                          with 2 while the first subband of ``relay`` is
                          under way and the rows of the second are held
                          back. The first keeps its number and the second
                          must run as subband 2.
========================  ====================================================  ==================

Figures
-------

``FIGURE tail_cycles N`` is the longest interval between the last
precoder beats of successive subbands in the workload run, in which the
upstream neighbour always has the next Gram message waiting.

``FIGURE relay_cycles N`` is the longest, over the subbands of the relay
run, of ``relay_cycles`` as the specification defines it (section
"Throughput"). In the relay run the rows of a subband are complete just
before its Gram header arrives, so its forward pass starts at the
acceptance of that header. The relay run also prints, for the head, the
cycles from the last row beat to the last ``dn_tx`` beat, for
information.

Readings of the specification
-----------------------------

Where the specification leaves a point open, the bench takes the
following reading.

* Outputs reach their reset values at most 4 cycles after ``rst_n``
  falls, because the reset passes a two-flop synchronizer and the port
  registers. The bench offers no beat during those cycles.
* A node may still send a beat or a credit in the 3 cycles after a ready
  on its link falls. The bench ignores such a beat.
* A write may take one wait state, because a refused value is only known
  in the data phase. An ERROR to a read may follow its wait state.
* A write to a read-only register gets OKAY or ERROR and changes nothing.
  Reserved bits of CTRL and LAYERS are not checked.
* After a layer or subband mismatch ERROR.abort and ABORTS are not
  checked. After an abort message ABORTS is not checked either.
* A header of unknown kind is a message of one beat.
* A read of DONE, ABORTS or NEXT_SUBBAND after ``hresetn`` returns the
  core's value, because the registers hold copies of it. The bench reads
  NEXT_SUBBAND only once a new copy has had time to arrive.
* A written NEXT_SUBBAND word above 17 is refused. The bench tries 18 and
  31, and no word with upper bits set.
* "Paced at the tail's rate" is taken to mean that each subband arrives
  after the previous one has left the node.
* A node passes an abort message on with the header it received.
* Which subbands are in flight at a peer reset is open when rows of later
  subbands wait in the buffer. The peer reset runs therefore hold back the
  next subband's rows until the abort is over.
* The interface description does not say what becomes of precoder rows
  that an abort cuts. The bench follows the strip controller guide
  (section "Mismatch and aborts"): the rows already begun are filled with
  zero beats up to 64, and the subband does not count in DONE.
* SHIFT at a middle or head node holds the shift field of the eigenvector
  message that formed its last precoder rows, as the strip controller
  guide gives it (section "Ports and counters").
* A Gram message for a subband that the node has already passed on, and
  whose rows it still holds, is dropped with its credits returned, sets no
  ERROR bit and changes nothing else, as the strip controller guide states
  for a message whose slot has moved on (section "Messages"). Once the rows
  are freed, such a message is a subband mismatch unless its number is that
  of the next subband to arrive. The ``mismatch`` run repeats the message
  while the rows are still held.

The bench does not cover a W1C write of ERROR in the same core cycle as the
core sets the bit, the order in which the tiles serve eigenvector and Gram
messages (only the results are compared), or the ``shift`` mode, which the
scan simulation covers. It writes NEXT_SUBBAND only while no rows are
offered, so a write that meets the first row beat of a subband, or a Gram
message that waits for its rows, is not covered.

Results
-------

Every run passes in Verilator and in four-state in the project's
simulator, and the figures are the same in both.

====================  ================================  ======
Figure                Value                             Limit
====================  ================================  ======
``tail_cycles``       10,698                            11,000
``relay_cycles``      790 (forward 291, return 499)     800
====================  ================================  ======

Sign-off's mutant check catches 30 of 30 mutants over all modules and 19
of 20 in control logic (run ``bench-4``). An earlier draw on the same RTL
left a mutant in the up-link eigenvector sender that could lose an abort
requested while a message was under way, so the ``mismatch`` run now sends
its stray Gram message while the node passes eigenvectors upstream. The
one survivor cannot be seen at the ports. In the CORDIC unit, loading the
low imaginary partial product of s in every cycle changes nothing,
because the result register takes it only in the cycle after a replay
result, when it holds the same value either way. ``python3
tests/mutants/product_load.py`` proves this: it cuts the product and
result stages out of ``rtl/top/epc_cordic.v`` with every signal that
feeds them as a free input, builds the mutant beside them, and Yosys's
temporal induction proves the outputs equal (induction length 2). With
``--bad`` the script builds a mutant that an output sees (the result
register loading in every cycle), and the proof fails on its base case,
as it should. The coverage figures of
the runs are in the run record ``bench-1`` and are measured again at RTL
freeze.

The top-level testbench also runs the tile where it stands, in all
sixteen instances. Until release 1.1 it was the bench of the tile level
as well, with the mutant in t0 (``u_tile_t0``). Sign-off draws 30 mutants
from the tile's RTL and 20 more from its control logic, and in run
``mutants-tile-3`` this bench caught 25 of the 30 and 17 of the 20. None
of the five survivors of the 30 changes a value at the node's ports, and
the bench observes nothing else. Each has a proof that no input at the
node's ports can show it, and each proof fails, as it must, when
``--bad`` puts in a mutant that its outputs can see. Since release 1.1
the tile level is judged at its own pins by the tile testbench (section
Tile testbench), which catches four of the five. The proofs stay as the
reason why the top-level bench cannot. Where a proof leaves a step to
the formats or to the sequencer's schedule, the text below says so.

======  ============================================  ===========================  =======  ===========
Mutant  Change                                        Proof in ``tests/mutants/``  Result   ``--bad``
======  ============================================  ===========================  =======  ===========
8       bit 18 held at 1 in the positive overflow     ``round_saturation.py``      proven   fails
        test of the t20 recoder
15      ``ring_tag_q[2]`` inverted                    ``ring_input.py``            proven   fails
17      ``gather_valid_q`` set, not cleared, by       ``gather_valid.py``          proven   fails
        reset
20      ``gram_fill`` held at 0                       ``gram_fill.py``             proven   fails
21      ``~rst_n`` inverted in the enable of          ``ring_input.py``            proven   fails
        ``ring_in_gate``
======  ============================================  ===========================  =======  ===========

Run a proof from the project's root with ``python3 tests/mutants/NAME.py``
and add ``--bad`` for its check. Each takes a few seconds, prints its
progress and ends with ``PASS`` (exit 0) when the outcome is the expected
one. The sequential proofs cut the logic out of the RTL files as they
stand, model each clock gate as the enable of its clock, and ask ABC's PDR
(through Yosys) whether the original and the mutant can differ from a
start of zeros. The recoder proof is a SAT query.

Tile t0 has ``tile_index`` 0, so it keeps its column at every layer
count. It never writes a ring word or commits a ring tag, and
``ring_tag_q`` reaches nothing but ``tag_pending``, whose value reaches
``tag_q`` only in reset. CONFIG sets the tag again before any operation
reads it. Under mutant 21 the ring input registers load in every cycle,
and a reset of at least 4 cycles, the interface's minimum, ends with the
same values in both. ``ring_input.py`` cuts the tile's logic from its
reset register to the column tag, with ``tile_index`` at 0 and the reset
rule as a constraint. It compares everything that the rest of the tile
reads, each under the condition in which it is read: the ring words while
``ring_write`` is high, the tag once the tile has been active since the
last reset, and tag bits 1 and 0 in the last cycle of reset, whose edge
loads D and ``own_next`` with them. ``own_current`` is left to the
schedule: reset loads it from ``own_next`` and the first GRAM operation
of every job (``sel`` = 0) loads it again before any operation reads it.

Under mutant 17 the gather valid leaves reset high and stays high until
t0's next result. The valid only enables the strip's two copy registers,
which then copy a word that has not changed. The sequencer takes a tile's
gather word only at the fixed latency of an operation that it sent to
that tile, and t0 is active at every layer count. ``gather_valid.py`` cuts
the tile's gather stage and both strip stages out and proves that
``gather_busy`` is the same and that the outer copy holds the same word
whenever it holds the result of an operation that reached the tile after
the last reset.

Mutant 8 moves the saturation threshold of the t20 recoder for positive t
from 2^29 - 2^9 to 2^29 - 2^18 - 2^9. t is the sum of at most 16 YACC
terms, each the real or imaginary part of a product of two Q1.15 entries
(at most 2^31 in magnitude) shifted right by 7, so abs(t) is at most
2^28. ``round_saturation.py`` proves that the recoder gives the same t20
with and without the mutant for every t in that range. The bound itself
follows from the formats and is not proved by the script.

Mutant 20 treats the fill before antenna 0 as an ordinary GRAM
operation. ``gram_fill.py`` proves two facts: the row feeder
(``rtl/top/epc_seq_rows.v``) sends every fill with zero in bits 63:0, the
lanes that the MAC units multiply, and a GRAM operation on a zero lane
writes back exactly the G entry that it read. The rest follows from the
schedule and is not proved. The fill follows CONFIG with one operation a
cycle, so no other write reaches the entry between the read and the
write-back, and the next GRAM operation of the unit writes accumulator
slot 0 again before any chain reads it.

The same draw with the mutant in t1, which takes ring words and ring
tags, was run as well (run ``mutants-tile-t1``), because t0 keeps its
column and leaves the tile's ring input unused. The bench caught the same
25 of 30 and 17 of 20 there, with the same survivors. An inverted bit 2
of the incoming ring tag gives a column the wrong tag at every TURN that
moves it and the right one at the next, and a subband has 6 (L' - 1)
TURNs, an even number, so every tag is right again after the sweeps.

The three control survivors show only in clock gating and are not
proved. Mutant 106 keeps the root clock running for operations that an
inactive tile ignores, and t0 is active at every layer count. Mutant 108
keeps the root clock running in every cycle. Mutant 100 lets
``walk_valid_q`` leave reset high, which after a finished MAXC gives one
extra gather result and one update of the largest magnitude in the first
cycles after reset. The sequencer does not take that result, and the
next MAXC starts again at entry 0, which t0 always counts. No run of the
bench resets the core after a MAXC at a tail node, the one case in which
mutant 100 gives that result, so the case is not exercised there. The
tile testbench resets the tile 13 to 21 cycles after a MAXC and catches
it.

The design runs at about 4,000 to 5,000 cycles a second in sign-off's
Verilator build, busy or idle, so the twelve runs take about 30 s of
simulation (the figure ``rtl_simulation_s``) against the 40 s that
sign-off allows. The workload (32,000 cycles), ``extremes`` (34,000),
``layers`` (32,000) and ``stalls`` (18,000) take two thirds of that.

Running the bench
-----------------

Build and run in Verilator from the project's root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module epc_tb \
     -Mdir build/bench/vlt -o epc_tb -j 4 \
     rtl/common/*.v rtl/tile/*.v rtl/top/*.v tb/models/*.v tb/*.sv
   build/bench/vlt/epc_tb +test=workload +period_ns=1.01725

``make sim`` runs every plusargs entry of ``design.json`` in four-state in
the project's simulator, whose command stands in ``tools/``. The SRAM and
clock-gate models in ``tb/models/`` are needed only for these builds, as
sign-off supplies its own.

Tile testbench
--------------

The tile is handed off as a macro, so its own level is judged at its own
pins. The tile testbench ``epc_tile_tb`` (``tb/epc_tile_tb.sv``) is the
bench of ``designs/epc_tile.json``. It was written from the tile's
description, the tile operations of the plan, the sequencer's document
and the reference model, without the tile's RTL. One ``epc_tile`` stands
as ``dut``, and the bench plays everything around it: the broadcast bus,
the facing partner tile and the previous tile of the ring.

Before the clock starts, a model class plans the whole run. It holds G and
V of every column at the run's width, the column at each position, the
ring moves of the model and the Y, P and D state of the tile under test,
and it works out every operation, every partner and ring row that the
neighbours send and every result that the tile must give. A spacing
checker fails the run when the plan breaks a rule of the tile's
description. Random data come from a fixed-seed generator of the bench's
own, so the gate-level runs, which reseed the simulator's generator, see
the same stimulus.

Every output is checked in every cycle:

====================  ===============================================================
Output                Check
====================  ===============================================================
``gather_valid``      high exactly in the cycle of each result that an operation's
                      latency gives, low in every other cycle
``gather_data``       the model's result in that cycle, the unfilled bits zero, and
                      the last result in every later cycle until the next
``pair_out_*``        valid, row and ``{V, G}`` entry of every row sent, in cycle 2 of
                      its APPLY; row and data held in between
``ring_out_*``        valid, row, tag and ``{V, G}`` entry after the step of every
                      ring row, in cycle 6 of the APPLY with its last term; row, tag
                      and data held in between
====================  ===============================================================

No output is judged before the reset has acted, and a data output only
from its first result on. The runs:

======================  ===================================================================
Plusargs                What the run does
======================  ===================================================================
``+test=workload``      plays ``tests/cases/tile_workload``: what t1 sees through one
                        subband of a tail node at L = 16 (10,680 cycles), with 140 gather
                        results, 1,440 partner rows and 1,440 ring rows. Its activity
                        gives the tile's power in sign-off
``+test=width16``       a tail job with every operation at L' = 16 (CONFIG, GRAM with a
``+test=width8``        fill whose lower half is not zero, UADD, MAXC, SHIFT, a whole sweep
``+test=width6``        with TURN exactly at the drain, RDV, VLOAD, DLOAD, the Y and P
``+test=width4``        stages), then a forward and a return job, each at two positions:
``+test=width2``        t5 and b7 at 16, b0 and t3 at 8, b2 and t2 at 6, t1 and b1 at 4,
                        b0 and t0 at 2. Idle gaps come before a quarter of the stream
                        operations, with the idle operand fields held or random
``+test=inactive``      b3 and t3 at L' = 6 through every operation, with no output, then
                        active after a CONFIG at 8
``+test=kept``          t0 at 16, 8 and 2, and b0 at 2: ``ring_in`` ignored, the column
                        written back, the tag unchanged at TURN, ring rows still sent
``+test=limits``        saturation of the Gram sum, UADD, APPLY, Y and P, the MAXC clamp
                        of -2^31 and the rows at and above L' skipped, t beyond the 20-bit
                        range both ways with a sweep of the bits round both limits of
                        every recoder, rounding ties
``+test=resets``        resets during APPLY, UADD, GRAM, the MAXC walk, SHIFT, YACC and
                        PACC and before Y and P form, and 13 to 21 cycles after a MAXC,
                        each followed by CONFIG in the first cycle after the reset and an
                        operation with a result at once. Two APPLY streams are cut off as
                        at an abort. D is reloaded after every reset
``+test=gaps``          Y and P chains at L' = 16, 8, 6 and 2 (t5, b2, t2, b0), 12 antenna
                        pairs a width, with idle cycles inside the chains before 40% or
                        all of the terms, the idle operand fields held or random
======================  ===================================================================

Every run toggles ``clk`` at the period that sign-off passes and resets
the tile for 6 cycles first. The eleven runs take about 0.5 s together,
and the build about 8 s.

Where the description is silent, the bench takes these readings. The
ring input of t0 gets the rows of b0, which t0 ignores. GRAM slots at
L' = 2 are two cycles apart. A result due in the first two cycles of a
reset may appear. The neighbours' rows still arrive in the first two
cycles of a reset. VLOAD lanes beyond L' are zero, SHIFT amounts stay in
the sequencer's range and bit 31 of each D lane is zero, because the
description gives no outcome for the other values. A chain of YACC
terms may hold up to about 130 terms, which the description allows, and
only such a chain reaches the limits of the t20 recoder, because 16
terms of Q1.15 products stay below 2^28.

Which bench judges which level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =================  ====================================================
Level         Bench              Figures that it gives
============  =================  ====================================================
``epc_tile``  ``epc_tile_tb``    the tile's coverage, mutants and gate-level runs,
                                 and its power in sign-off (``+test=workload``)
``epc_top``   ``epc_tb``         ``tail_cycles`` and ``relay_cycles``, the top's
                                 coverage, mutants and gate-level runs, and the
                                 activity of ``make power`` at all three loads
============  =================  ====================================================

At the top, sign-off simulates the tiles as RTL inside ``epc_tb`` and
counts each of the sixteen copies with the power of the tile's own run.

Results
~~~~~~~

By the tile testbench alone (run ``tile-bench-1``), sign-off gives:

============================  ==========================  ==========================
Figure                        Tile testbench              Top-level testbench before
============================  ==========================  ==========================
lines                         100% (576 of 576)           99.7%
branches                      100% (309 of 309)           99.0%
mutants, main draw            29 of 30                    25 of 30
mutants, control logic        18 of 20                    17 of 20
gate-level runs               22 of 22                    24 of 24
============================  ==========================  ==========================

Three mutants survive. Mutant 21 inverts ``~rst_n`` in the enable of the
ring input's clock gate, so the ring input registers load in every cycle
out of reset. ``python3 tests/mutants/ring_input.py --every-index``
proves for every ``tile_index`` that nothing the rest of the tile reads
changes. Mutants 106 and 108 keep the root clock running, for
operations that an inactive tile ignores and in every cycle, which
changes power and no value.

Running the bench
~~~~~~~~~~~~~~~~~

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module epc_tile_tb \
     -Mdir build/tile_bench -j 4 rtl/common/*.v tb/models/ICGx2_ASAP7_75t_R.v \
     rtl/tile/*.v tb/epc_tile_tb.sv
   build/tile_bench/Vepc_tile_tb +test=width8 +period_ns=1.01725

``+case=DIR`` plays another case folder in the workload run.
``tclsh model/make_tile_workload.tcl tests/cases`` writes the workload
case (``tests/cases/README.rst``).

Chain bench
-----------

Some rules of the specification show only on a real chain: the head's
start rule with eigenvector work served first (R16), the ready drop that
carries an abort along the chain (R18), the abort message of a layer
mismatch (R19), the slot of a subband that the chain has passed by, and
the role that a subband keeps through a fabric reset at the head. The
chain testbench ``epc_chain_tb`` connects four ``epc_top`` instances as
head, first middle node (``middle1``), second middle node (``middle2``)
and tail, with ``up_*`` of each node wired to ``dn_*`` of the node before
it. The head's upstream link and the tail's downstream link stay idle and
down, except in one run that holds the head's upstream link up with a
bench peer. Each node has its own AHB-Lite master, channel-row source and
precoder sink, and each link has a monitor.

=================================  ==============================================
File                               Content
=================================  ==============================================
``tests/chain/epc_chain_tb.sv``    nodes, link relay, scoreboard, register
                                   checks, the runs
``tests/chain/epc_chain_pkg.sv``   link monitor, row feeder, precoder sink
``tests/chain/run.sh``             case check, build and runs
``tb/epc_ahb_master.sv``           AHB-Lite master, one for each node
``model/make_chain_case.tcl``      the chain cases in ``tests/cases/chain`` and
                                   ``tests/cases/chain_long``
=================================  ==============================================

The bench steps on the falling edge of ``clk`` as the top-level bench does,
and it passes every link signal from node to node in that step. A port
register changes only at the rising edge, so the neighbour sees it in the
same cycle as over a wire, and no simulator can order a gated clock in one
node against a flop of the next.

The chain case holds 48 subbands run through the whole chain by the model,
with every node's rows, precoder rows and sent link messages, and the
case ``chain_long`` 107, whose first 48 are the same. The runs of
passed-by slots and of fabric resets play ``chain_long``, the three others
``chain``. Each case's ``README.rst`` gives the format and the layer
counts. A run uses a window
of consecutive subbands and numbers them from 0, as every node does after
its reset, and the bench rewrites the subband field of each expected
header to that number.

Checks
~~~~~~

========================  ======================================================
Stream or port            Check
========================  ======================================================
``prec_out``, every node  Every beat equals the model's, in subband order.
                          Valid and data hold until the beat is taken.
every link, both ways     A header must equal a pending expected message of its
                          link and direction, and every following beat must
                          match exactly. Messages of one kind keep their order.
link credits              No beat without a credit, never more than 8 credits
                          held, no beat or credit while the link is down. All 8
                          credits are back in both directions after each group
                          of subbands.
link readies              After a node's peer ready falls, the node's ready on
                          the other link falls within 8 cycles and stays low
                          for 16 to 20 cycles. The ready on the same link stays
                          high.
core reset                From the fourth cycle after ``rst_n`` falls until it
                          rises, the node's ready, valid and credit outputs are
                          low. Out of reset no control output is unknown. The
                          head's upstream and the tail's downstream link stay
                          idle.
head start rule           The head sends the Gram message of a subband only
                          while fewer than two earlier subbands have neither
                          eigenvectors nor an abort back on its ``dn_rx``.
watchdog                  No beat on any port for 8,000 cycles, while work is
                          outstanding and no port is held by the bench, is a
                          deadlock. Each group of subbands has a time-out.
registers after a run     STATUS at every node (core ready, its links up, not
                          busy, no subband held), CTRL, LAYERS and SIGMA2 as
                          written, ERROR (then cleared), DONE, and DONE plus
                          ABORTS after aborts.
========================  ======================================================

Runs
~~~~

========================================  ====================================================  ==============
Plusargs                                  What the run does                                     Covers
========================================  ====================================================  ==============
``+test=chain``                           Subbands 0 to 5 of the case at L = 8, the rows of     R16
                                          all six offered at once to every node. The
                                          precoder output of ``middle1`` stalls half of the
                                          time and is held for 5,000 cycles from its first
                                          beat, so that the eigenvectors of subband 1 and the
                                          Gram message of subband 2 both wait for its tiles.
                                          Its precoder rows of subband 1 must then start
                                          before it passes on the Gram message of subband 2.
``+test=chain_reset``                     Two subbands at L = 2, then two at L = 8. The head's  R18,
                                          core is reset while the Gram message of the fourth    R22
                                          subband is under way from ``middle1`` through
                                          ``middle2`` to the tail. ``middle2`` and the tail
                                          must drop their partial messages, the ready drop
                                          must pass from node to node, and the two subbands
                                          at L = 8 are aborted at every node. While its core
                                          is in reset, the head is given the NEXT_SUBBAND
                                          value read at ``middle1`` (4), which every node
                                          must then read. Two more subbands at L = 8 must
                                          complete exactly everywhere, after which every
                                          node reads 6.
``+test=chain_mismatch``                  A change of L that reaches one node before a          R19
                                          subband starts and the others after it, first from
                                          8 to 2 with ``middle1`` written first, then from 2
                                          to 1 with ``middle2`` written first. Each
                                          mismatched subband must be aborted at every node
                                          and leave no subband held. Then eighteen subbands
                                          at L = 1, whose rows must take the slots of the two
                                          aborted subbands again without a cycle of waiting.
``+test=chain_drop_arriving``             Subbands 0 and 1 at L = 1, then subband 2 at every    passed-by
                                          node but ``middle2``, whose Gram message of 2 waits   slots
                                          in its FIFO. ``middle2`` takes 10 row beats of 2,
                                          its row source pauses for 12 cycles, and the core
                                          of ``middle1`` is reset, which empties that FIFO.
                                          The rows resume 40 cycles after the reset.
                                          ``middle1`` is realigned from ``middle2``, which
                                          reads 3, so no message of subband 2 reaches
                                          ``middle2`` again. Then subbands 3 to 23, of which
                                          20 takes slot 2 again. ``middle1`` gets the rows of
                                          each of them only once ``middle2`` holds them, so
                                          no Gram message reaches ``middle2`` before its rows.
``+test=chain_drop_before_rows``          The same with the tail under test. The head and       passed-by
                                          ``middle1`` pass subband 2 on, its Gram message       slots
                                          waits at ``middle2``, and the core of ``middle2`` is
                                          reset while the tail holds the rows of 1 and none
                                          of 2. ``middle2`` is realigned from ``middle1``
                                          (3), and the tail's rows of 2 follow the fall.
                                          ``middle2`` gets its later rows after the tail.
``+test=chain_abort_before_rows``         Subbands 0 and 1 at L = 2, then subband 2 with        passed-by
                                          L = 1 written at ``middle1``, which drops the         slots, abort
                                          head's Gram message and aborts subband 2 both ways.   messages
                                          The abort reaches ``middle2`` before any of its rows
                                          of 2 and must be passed on to the tail. The rows of
                                          2 follow 300 cycles later, then subbands 3 to 23,
                                          each at ``middle1`` after ``middle2`` holds it.
``+test=chain_drop_early_gram``           As ``chain_drop_arriving``, with the tail under       passed-by
                                          test and ``middle2`` reset. From subband 3 on, the    slots
                                          other nodes get their rows at once and the tail
                                          gets the rows of a subband only once its Gram
                                          message has arrived, so the Gram message of
                                          subband 20 arrives while slot 2 would still hold
                                          the rows of subband 2 if it had not been freed.
``+test=chain_fabric_reset_return``       Two subbands at L = 14, whose eigenvector messages    role of a
                                          have 61 beats. A bench peer holds the head's          subband,
                                          upstream link up and returns a credit for every       resets
                                          beat, since a head whose link is down could not
                                          send what it must not send. The head's ``hresetn``
                                          is low for 3 ``hclk`` cycles from two cycles after
                                          the first eigenvector beat of subband 0 reaches its
                                          ``dn_rx``, and LAYERS, SIGMA2 and CTRL are then
                                          written back. Nothing may leave on ``up_tx``, and
                                          the head's precoder rows must be exact.
``+test=chain_fabric_reset_forward``      Nine subbands at L = 6. The first, alone in the       role of a
                                          chain, times the head's forward job from its last     subband,
                                          row beat and the return of its eigenvectors. In       resets
                                          each of four pairs after it, the head's last row
                                          beat of the second subband is placed so that
                                          ``hresetn`` falls 24, 28, 34 and 38 cycles (to
                                          within 2) before the last ``dn_tx`` beat of its
                                          forward job, and the eigenvectors of the first
                                          subband arrive about 28 cycles after the fall.
                                          LAYERS, SIGMA2 and CTRL are written back 12
                                          ``hclk`` cycles after ``hresetn`` rises. The run
                                          fails when a fall lands outside 22 to 40 cycles
                                          before that beat or 22 to 35 cycles before the
                                          eigenvector header.
``+test=chain_realign_fill_middle``       Subbands 0 to 2 at L = 1, then the core of            passed-by
                                          ``middle2`` is reset and realigned from ``middle1``,  slots
                                          which reads 3. ``middle2`` takes the rows of
                                          subbands 3 to 19 (numbers 3 to 17, 0 and 1) back to
                                          back before ``middle1`` gets any row of 3, so the
                                          Gram message of 3 finds its buffer filled past the
                                          wrap. It must pass no subband by.
``+test=chain_realign_fill_tail``         The same with the tail under test, realigned from     passed-by
                                          ``middle2``.                                          slots
``+test=chain_renumber_fill_middle``      Subbands 0 to 2 at L = 1, then NEXT_SUBBAND is        passed-by
                                          written with 8 at every node while no rows arrive.    slots
                                          ``middle2`` takes the rows of subbands 8 to 17 and 0
                                          to 6 before ``middle1`` gets any of them, and must
                                          pass no subband by when the Gram message of 8
                                          arrives.
``+test=chain_renumber_fill_tail``        The same with the tail under test.                    passed-by
                                                                                                slots
``+test=chain_abort_renumber_middle``     Subbands 0 and 1 at L = 1, then 2 at L = 2 with the   passed-by
                                          precoder output of ``middle1`` held from its first    slots
                                          beat, so that ``middle1`` stages the Gram message of
                                          3 and drops the one of 4, which has L = 1 there.
                                          Its abort of 4 reaches ``middle2`` ahead of any Gram
                                          message of 3 to 5, whose rows ``middle2`` holds.
                                          Every node is then renumbered to 4, and the new 4
                                          takes slot 4 before the Gram message of 3 arrives.
                                          The Gram message of 5 must not pass it by.
``+test=chain_abort_renumber_tail``       The same with the tail under test, which gets the     passed-by
                                          abort of 4 through ``middle2``.                       slots
``+test=chain_renumber_waiting_middle``   Subbands 0 to 2 at L = 1. ``middle2`` then takes the  passed-by
                                          rows of 3 to 5, of 10 and 11 (NEXT_SUBBAND written    slots
                                          with 10 after 5) and of 7 and 8 (7 written after 11)
                                          before ``middle1`` gets any of them. The Gram
                                          messages come in that order, and the one of 10 must
                                          not pass 7 and 8 by.
``+test=chain_renumber_waiting_tail``     The same with the tail under test.                    passed-by
                                                                                                slots
``+test=chain_renumber_waiting_head``     Subbands 0 and 1 at L = 1, then 2 with the head's     head's start
                                          precoder output held for 5,000 cycles from its        order
                                          first beat. Every node, the head included, then
                                          takes the rows of 3 to 5, 10, 11, 7 and 8 with the
                                          same two NEXT_SUBBAND writes, and the head holds
                                          them all before it can start 3. It must send their
                                          Gram messages in that order, and all seven must be
                                          served at every node.
========================================  ====================================================  ==============

A core reset restarts the node's subband count at 0 while its neighbours
keep theirs. The reset run realigns the head as the interface description
gives it (section "Subband numbers"): NEXT_SUBBAND is read at ``middle1``
while the head's core is in reset and written to the head, and no subband
starts before the head takes its first row beat.

The three runs of a passed-by subband with a core reset realign the reset
node in the same way. NEXT_SUBBAND is read as a status copy up to 32
``hclk`` cycles old, so the read waits until 40 ``hclk`` cycles after the
first row beat of subband 2 at the node that gives the value. In
``chain_drop_arriving`` and ``chain_drop_early_gram`` the reset therefore
lasts about 230 cycles. Each of the four runs ends with STATUS.held 0 and
NEXT_SUBBAND 6 at every node, with DONE 23 and ABORTS 1 (DONE 21 and
ABORTS 0 at a reset node, which counts from its reset), and only
``chain_abort_before_rows`` may carry an abort message of subband 2.

The four runs of a buffer filled past the wrap keep the node's upstream
neighbour from sending a Gram message until the node under test holds the
rows of 17 subbands, which STATUS.held must show. ABORTS at that node is
read 100 cycles after the first Gram header, once the status copy has
caught up, and must be 0. No abort message may appear, and every subband
must complete at every node. The renumbering runs skip slots 3 to 7 of
the window, so that slot k keeps the number k mod 18. The realignment runs
end with NEXT_SUBBAND 2, DONE 17 and ABORTS 0 at the reset node and DONE
20, ABORTS 0 and ERROR.abort at the others. The renumbering runs end with
NEXT_SUBBAND 7, DONE 20, ABORTS 0 and ERROR 0 at every node.

The four runs of a renumbering while subbands wait give subbands slots
whose numbers lie between those of waiting subbands. The node under test
holds the rows of every subband concerned before any of their Gram
messages arrives, and its upstream neighbour sends them in the order in
which those rows came in. Each NEXT_SUBBAND write goes in while the last
row beat of the subband before it is held back, so that the value applies
at that boundary and no Gram message of a renumbered subband meets the old
number. The other middle or tail node gets the rows that the node under
test must not pass by only after the Gram message concerned has reached
it, so that only the node under test can fail on them. In the two runs of
10 and 7 the head gets the rows of 7 and 8 only after it has sent the Gram
message of 11. A head that takes its own subbands by number, as on the RTL
before ``94bfed6``, would otherwise start 7 before 10, and the Gram
message of 10 would never reach the node under test. ABORTS at the node
under test is read 100 cycles after the Gram header of 5 in the abort
runs, where it must read 1, and of 10 in the others, where it must read 0.

The abort runs play case subbands 70 to 92 of ``chain_long`` and skip
window slots 6 to 21, so that the new 4 is slot 22. After the abort of 4
the node under test must read ABORTS 1, STATUS.held 2 and ERROR 0x4. The
runs end with NEXT_SUBBAND 5, DONE 6 and ABORTS 1 at every node, ERROR
0x1 at ``middle1`` and 0x4 at the others, and no abort message but those
of the old 4. The other two runs skip slots 6 to 9 and 12 to 24, so that
7 and 8 are slots 25 and 26, and end with STATUS.held 7 at the node under
test before its first Gram message, then NEXT_SUBBAND 9, DONE 10, ABORTS
0 and ERROR 0 at every node. The strip bench checks the same two cases at
a middle and a tail node with link messages of its own (scenarios
"middle, abort of 4 ahead of the Gram message of 3, then a new 4 in its
slot", the same for a tail, and "middle, renumbered to 10 and then to 7
while subbands wait", the same for a tail).

``chain_renumber_waiting_head`` puts the head under test instead. Its
precoder output is held from the first beat of subband 2, so its tiles
stay busy while every node takes the rows of the seven subbands with the
NEXT_SUBBAND writes above, and the head waits for no Gram message. With
all its rows in, the head must read STATUS.held 8 (subband 2 and the seven
waiting) while its output is still held and no Gram message of 3 has
left. The Gram messages must then leave it in the order 3, 4, 5, 10, 11, 7
and 8, which the order rule of the scoreboard checks on every link. The
run ends with NEXT_SUBBAND 9, DONE 10, ABORTS 0 and ERROR 0 at every node.
The strip bench checks the same start order at a head, whose subbands 1
and 2 wait for eigenvectors while the rows come in, and at a single node,
whose precoder output is held during subband 1 (scenarios "head,
renumbered to 10 and then to 7 while its subbands wait" and the same for a
single node). The head's Gram messages and a single node's precoder rows
must leave in the order 3, 4, 5, 10, 11, 7, 8, each formed from its own
rows.

An ``hresetn`` at a tail is covered by the strip bench (scenario "tail,
hresetn during a tail job before the next Gram message"), because the
chain cases hold no subband at L = 16. Its register model gives the core
the reset values two ``clk`` cycles after ``hresetn`` is seen low.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain bench takes the readings of the top-level bench and the
following ones.

* Every subband offered to a node ends in DONE or in ABORTS, so after
  aborts the two counts add up to the subbands offered. No rows wait in a
  buffer when a run resets a node.
* A middle or tail node that takes the Gram message of subband n has
  passed by every subband whose rows came in before those of n and whose
  Gram message it has not taken. Such a subband ends in ABORTS at that
  node, with no ERROR bit, once its rows are all in. Subbands whose rows
  came in after those of n, as after a realignment or a renumbering, are
  not passed by, even when their numbers lie before n.
* A subband keeps the role that the node copied when it started, so an
  ``hresetn`` at the head changes no job or message of a subband that had
  started there, and the head still sends nothing upstream.
* The interface description leaves open what a node sends for a message
  that is under way when its subband is aborted. Once an abort header for
  the subband has been seen, the bench takes a zero beat in place of the
  model's, as the strip controller guide gives it (section "Mismatch and
  aborts"). Precoder rows cut by an abort are treated the same way.

Results
~~~~~~~

=================================  =======  ======  =======================
Run                                Cycles   Time    Result
=================================  =======  ======  =======================
``chain``                           26,366  60 s    passes on ``f0c9bd5``
``chain_reset``                     12,323  30 s    passes on ``f0c9bd5``
``chain_mismatch``                  22,032  50 s    passes on ``f0c9bd5``
``chain_drop_arriving``             23,914  64 s    fails on ``cf93727``
``chain_drop_arriving``             20,103  55 s    passes on ``f0c9bd5``
``chain_drop_before_rows``          23,860  67 s    fails on ``cf93727``
``chain_drop_before_rows``          20,028  58 s    passes on ``f0c9bd5``
``chain_abort_before_rows``         24,026  64 s    fails on ``cf93727``
``chain_abort_before_rows``         20,390  57 s    passes on ``f0c9bd5``
``chain_drop_early_gram``           24,870  72 s    fails on ``cf93727``
``chain_drop_early_gram``           20,111  60 s    passes on ``f0c9bd5``
``chain_fabric_reset_return``       18,543  51 s    fails on ``cf93727``
``chain_fabric_reset_return``       18,543  56 s    passes on ``f0c9bd5``
``chain_fabric_reset_forward``      34,367  94 s    fails on ``cf93727``
``chain_fabric_reset_forward``      26,963  73 s    passes on ``f0c9bd5``
``chain_realign_fill_middle``       24,061  61 s    fails on ``4ba7a57``
``chain_realign_fill_middle``       18,767  48 s    passes on ``3a1a78b``
``chain_realign_fill_tail``         24,043  60 s    fails on ``4ba7a57``
``chain_realign_fill_tail``         18,747  50 s    passes on ``3a1a78b``
``chain_renumber_fill_middle``      22,503  53 s    fails on ``4ba7a57``
``chain_renumber_fill_middle``      18,221  49 s    passes on ``3a1a78b``
``chain_renumber_fill_tail``        22,483  57 s    fails on ``4ba7a57``
``chain_renumber_fill_tail``        18,201  48 s    passes on ``3a1a78b``
``chain_abort_renumber_middle``     17,693  46 s    fails on ``2275be0``
``chain_abort_renumber_middle``     11,804  32 s    passes on ``2ebb691``
``chain_abort_renumber_tail``       17,693  47 s    fails on ``2275be0``
``chain_abort_renumber_tail``       11,804  34 s    passes on ``2ebb691``
``chain_renumber_waiting_middle``   15,585  44 s    fails on ``2275be0``
``chain_renumber_waiting_middle``    9,761  28 s    passes on ``2ebb691``
``chain_renumber_waiting_tail``     15,565  43 s    fails on ``2275be0``
``chain_renumber_waiting_tail``      9,741  30 s    passes on ``2ebb691``
``chain_renumber_waiting_head``     19,931  52 s    fails on ``2ebb691``
``chain_renumber_waiting_head``     14,107  35 s    passes on ``94bfed6``
=================================  =======  ======  =======================

Each row gives the RTL of the commit that it names. The runs went at
about 330 to 450 cycles a second for the four nodes, and the Verilator
build takes about 5 minutes. A failing run ends at its watchdog or after
its last subband.

The paragraphs below give the runs on ``f0c9bd5``. In the chain run at
most one earlier subband waited for eigenvectors when the head started a
subband. ``middle1`` had the Gram message of subband 2 from cycle 4,540
and the eigenvectors of subband 1 from cycle 8,023, both before its
output was released at 9,116. Its precoder rows of subband 1 began at
9,513 and the Gram message left at 9,827. Apart from the hold, no port
was idle for more than 3,555 cycles.

In the reset run ``middle1``, ``middle2`` and the tail each dropped their
ready on the opposite link 6 cycles after their upstream peer's ready
fell, for 16 cycles. ``middle2`` dropped a partial Gram message of 8 of
its 33 beats and the tail one of 1 beat. Afterwards the three nodes read
ERROR.abort, DONE 4 and ABORTS 2, the head DONE 2, and both later
subbands matched the model at every node.

In the mismatch run both middle nodes read ERROR 0x5 (mismatch and abort
message) and the head and tail 0x4, with DONE 20 and ABORTS 2 at every
node. The head and ``middle1`` filled the Gram messages of the aborted
subbands with 34 and 2 zero beats, and the rows of subbands 19 and 21 were
taken without a wait at every node.

On the RTL of ``cf93727`` slot 2 stays held in the four runs of a
passed-by subband. In ``chain_drop_arriving``, ``chain_drop_before_rows``
and ``chain_abort_before_rows`` subbands 3 to 19 pass and the node under
test never takes the first row beat of subband 20, for example::

  FAIL cycle 23914: watchdog: no beat moved on any port for 8000 cycles,
  ..., middle2 row beat 0 of subband 20 offered for 20256 cycles

In ``chain_drop_early_gram`` the tail takes the Gram message of subband 20
while slot 2 still holds the rows of subband 2, so the rows of 20 wait and
the eigenvectors and every node's precoder rows of 20 are wrong::

  FAIL cycle 15890: tail: the Gram message of subband 21 arrived before
  any row of subband 20 was taken
  FAIL cycle 16340: middle2-tail upstream: beat 3 of eigenvector header of
  subband 2, L=1, shift -5: got ...00005f2d, expected ...0000601f
  FAIL cycle 16376: tail: precoder beat 0 of subband 20 (antenna 0): got
  ...fd1d00cc, expected ...0004016b

On the RTL of ``f0c9bd5`` the four runs pass. Every node reads DONE 23
and ABORTS 1, the reset node DONE 21 and ABORTS 0, and no node's rows of
subband 20 wait for slot 2. ERROR reads 0x2 at each node that saw the
ready drop, and in ``chain_abort_before_rows`` 0x1 at ``middle1`` and 0x4
at the others. ``middle2`` there passed the abort of subband 2 on 10
cycles after it arrived.

In ``chain_fabric_reset_return`` on ``cf93727`` the head sends beats of
the eigenvector message upstream without a header, from 33 cycles after
``hresetn`` fell, and the run ends with 11 failed checks::

  FAIL cycle 8741: head sent a beat upstream: ef910be5ffd5de29f951098ffc091074

With the head's upstream link down, as elsewhere in the chain bench, the
same run passes on ``cf93727``, because the head has no credit to send
with. In ``chain_fabric_reset_forward`` on ``cf93727`` the pairs with
falls 25, 27 and 35 cycles before the last ``dn_tx`` beat pass. In the
fourth (37 cycles) ``middle1`` sends 9 beats of the eigenvectors of
subband 7, the head takes one of them from its FIFO and returns no more
credits, and no beat moves again::

  FAIL cycle 34367: watchdog: no beat moved on any port for 8000 cycles,
  head 7/9 precoders, ..., head-middle1 upstream 7 seen 2 pending

On ``f0c9bd5`` both runs pass. The four falls came 25, 27, 35 and 37
cycles before the last ``dn_tx`` beat and 27 to 29 cycles before the
eigenvector header, and the head returned every credit. The three earlier
runs give the same logs on both commits.

On the RTL of ``4ba7a57`` the four runs of a buffer filled past the wrap
fail. The first Gram message frees the complete slots numbered after the
last Gram message taken (17 after a core reset, 2 before the renumbering)
and before its own, so subbands 0 and 1, or 3 to 6, are freed although
their rows came in after those of the first. Their Gram messages later
find free slots, are dropped as mismatches, and abort the subbands along
the chain::

  FAIL cycle 4716: tail: ABORTS reads 2 after the Gram message of
  subband 3, expected 0 (slots of later subbands freed as passed by)
  FAIL cycle 15308: middle2-tail upstream: unexpected message, abort
  header of subband 0, L=1, shift 0 (...0203)

The renumbering runs read ABORTS 4 after the Gram message of 8 and see
abort messages of subband 3. With the buffer filled only up to number 17,
short of the wrap, the same runs pass on ``4ba7a57``.

On ``3a1a78b`` the four runs pass. The node under test reads ABORTS 0 and
STATUS.held 17 after the first Gram message, every subband completes by
about cycle 17,700, and the nine earlier runs give the same results as
before. The strip bench's hresetn scenario fails on ``4ba7a57`` with the
tiles busy and one slot held 5,000 cycles after CTRL is written back, and
on ``3a1a78b`` the last precoder beat of its second subband leaves 725
cycles after that write.

On the RTL of ``2275be0``, whose passed-by window runs by number from the
oldest waiting subband, the four runs of a renumbering while subbands
wait fail at the node under test. In the abort runs the Gram message of 5
frees the new 4, whose number lies between 3 and 5, and the Gram message
of the new 4 is then a mismatch, aborted both ways. In the other two the
Gram message of 10 frees 7 and 8, and their Gram messages are mismatches::

  FAIL cycle 8441: middle2: ABORTS reads 2 after the Gram message of
  subband 5, expected 1 (the new 4 freed as passed by)
  FAIL cycle 8949: middle2-tail downstream: unexpected message, abort
  header of subband 4, L=2, shift 0 (...0443)
  FAIL cycle 5569: tail: ABORTS reads 2 after the Gram message of
  subband 10, expected 0 (7 and 8 freed as passed by)
  FAIL cycle 6831: middle2-tail upstream: unexpected message, abort
  header of subband 7, L=1, shift 0 (...0273)

Each run then ends at its watchdog. The thirteen earlier runs pass there,
and the four strip scenarios fail the same way (ABORTS 2 after the Gram
message of 5 or of 10). On ``2ebb691`` all seventeen runs and all strip
scenarios pass. The node under test reads ABORTS 1 and STATUS.held 3
after the Gram message of 5, or ABORTS 0 and STATUS.held 5 after that of
10, and every node ends with the counts given above.

On the RTL of ``2ebb691``, whose head walks its own subbands by slot
number, ``chain_renumber_waiting_head`` fails at the head. It sends the
Gram messages of 3 to 5, then those of 7 and 8, and then waits at slot 9.
The other nodes pass on 7 and 8 in the same order, the precoder rows that
follow those of 5 at every node are those of 7 and not of 10, and the run
ends at its watchdog with 8 of its 10 subbands out::

  FAIL cycle 9623: head-middle1 downstream: Gram header of subband 7,
  L=1, shift 0 came before an earlier message of its kind
  FAIL cycle 10900: tail: precoder beat 0 of subband 10 (antenna 0): got
  ...fe8201b5, expected ...022902ee
  FAIL cycle 19931: watchdog: no beat moved on any port for 8000 cycles,
  head 8/27 precoders, ...

The strip scenarios of a head and a single node fail there in the same
way: the seventh Gram message is the one of 7, and the single node's
seventh precoder rows carry the rows of 7, with 10 and 11 still held at
the end. On ``94bfed6`` the run passes. The head reads STATUS.held 8 with
its rows in and its output held, sends the Gram messages of 3 and 4 at
cycles 7,995 and 8,053, after its output is released at 7,751, and those
of 5, 10, 11, 7 and 8 each after its precoder rows of the subband two
places ahead. Every node ends
with DONE 10, ABORTS 0 and ERROR 0. ``chain``, ``chain_abort_renumber_tail``
and ``chain_renumber_waiting_tail`` pass there with the same cycle counts
as before (26,366, 11,804 and 9,741), and all nineteen strip scenarios
pass.

The interface description lets ``chan_in_ready`` fall only while the
slot of the next subband is held and during reset. In every run the row
beats of a subband offered while the node reads the channel-row buffer
for another subband wait, for example 64 cycles at every node for
subband 1 of the chain run, whose slot had never been used. The bench
prints these waits and fails only on a wait of the rows that reuse the
slot of an aborted subband. The order of jobs in the tiles is checked
only in the case that the chain run sets up.

Running the chain bench
~~~~~~~~~~~~~~~~~~~~~~~

Run ``tests/chain/run.sh`` from the project's root for all eighteen runs
(about 17 minutes after the build), or give it the names of the runs you
want. It regenerates the chain case into
``build/chain/case`` and stops if that differs from ``tests/cases/chain``,
builds the bench in ``build/chain/vlt`` with Verilator (about 8 minutes on
4 threads, skipped when nothing has changed), and runs each test with its
progress lines. The last line gives the number of runs passed and failed,
and each run's log is ``build/chain/TEST.log``. The chain bench runs in
Verilator only.

Scan shift simulation
---------------------

``make tile-scan`` and ``make top-scan`` shift a pattern through every
scan chain of a level's netlist. ``scripts/scan_shift.tcl`` first traces
each chain from ``scan_in[n]`` through the SI pin and QN output of every
scan flop, and through buffers and inverters, to ``scan_out[n]``. At the
top, chains 0 to 191 pass through a tile, and the script follows the
tile's own chain inside it. Each length must equal the layout's stitch
report (the tile's report for chains 0 to 191). The ASAP7 scan flop has
only a QN output, so every flop inverts, and a chain inverts when it holds
an odd number of flops and inverters.

The bench ``scripts/scan_shift_tb.sv`` then runs the netlist without
timing, with ``scan_en`` and ``test_mode`` high and ``clk`` and ``hclk`` at
100 MHz from one source. It drives a pseudo-random sequence of its own
into every ``scan_in`` at once, for the longest chain plus 48 cycles. From
the cycle that equals a chain's length on, every bit on ``scan_out`` must
equal the bit sent that many cycles earlier, inverted where the chain
inverts. A chain one flop short or long therefore fails on about half of
its bits. A chain passes when its trace, its length and every checked bit
are right, and the run ends with one PASS or FAIL line that names every
failed chain.

The kit ships Verilog models of its regular-Vt cells only. The script
writes copies for the low and super-low Vt cells, with the cell names
changed, into ``build/simchecks``. In every copy the flop and latch
outputs get 10 ps of delay, because without timing a flop behind a deeper
clock tree can otherwise take its neighbour's new value in the same edge.
Icarus showed this on a pair of flops with 12 clock buffers in front of
the second. A cell without a model fails the run. The SRAMs use the models
in ``tb/models/``.

====================  ==================================================
Make target           Run
====================  ==================================================
``tile-scan``         ``build/epc_tile/placed.v`` (``SCAN_TILE_NETLIST``)
``top-scan``          the top's netlist, written from a copy of
                      ``build/epc_top/placed.odb`` (``SCAN_TOP_DATABASE``),
                      with the tile's netlist in each of the 16 tiles
``tile-scan-broken``  a copy of the tile with the SI pins of flop 11 of
                      chain 0 and flop 21 of chain 11 swapped
``top-scan-broken``   the same on the top's own chains 192 and 223
====================  ==================================================

Results on the placed netlists, with 4 threads:

===================  ======  ====================================  ==============
Level                Chains  Lengths                               Time
===================  ======  ====================================  ==============
``epc_tile``         12      11 of 464 flops and one of 458,       7 s, of which
                             none inverting                        2 s simulation
``epc_top``          224     192 tile chains as in the tile, 30    21 s, of which
                             of 425 flops, one of 397 and one of   7 s simulation
                             249 (``hclk``), all inverting
===================  ======  ====================================  ==============

The top holds about 520,000 cells with its tiles, and the simulation
includes its compilation. Reading and tracing both netlists takes most of
the rest. Both broken copies fail on exactly the two chains
that were crossed::

   scan shift: FAIL scan chain 0: 27 of 49 bits wrong, the first at cycle 464 (x where 1 was expected)
   scan shift: FAIL scan chain 11: 28 of 55 bits wrong, the first at cycle 459 (1 where 0 was expected)
   scan shift of epc_tile: FAIL (2 errors)

On the final netlists (the tile of tile-route-2 and the top of
top-route-2 after its ECO), ``make tile-scan top-scan`` passed: the tile's
12 chains of at most 464 flops, and the top's 224 chains with 106,117
flops in all, the longest of 544, each shifted and checked bit by bit.
``make top-xcheck-netlist`` on the same netlists passed too.

Four-state reset check
----------------------

``make top-xcheck`` simulates the top's RTL in four states from an
all-unknown start (``scripts/four_state.tcl`` and
``scripts/four_state_tb.sv``). ``rst_n`` is low for the specification's 4
``clk`` cycles from time zero and ``hresetn`` for 4 ``hclk`` cycles, and
both rise on a falling edge. CTRL keeps its reset value, so no subband
starts and the root clock gate of every tile stays closed once the reset
ends, which is the power-up case of review finding R7. Both peer readies
are high, so the links come up and return their credits.

The bench checks the following outputs on every falling edge of ``clk``,
from the fourth cycle after ``rst_n`` falls to at least 300 cycles after
it rises, and every output must be 0 or 1:

* ``chan_in_ready``, ``prec_out_valid``, ``up_rx_credit``, ``up_tx_valid``,
  ``up_node_ready``, ``dn_tx_valid``, ``dn_rx_credit`` and
  ``dn_node_ready``
* ``gather_valid``, ``ring_out_valid`` and ``pair_out_valid`` of all 16
  tiles
* the data of ``prec_out``, ``up_tx`` and ``dn_tx`` in every cycle in
  which its valid is high

``ahb_hreadyout`` and ``ahb_hresp`` are checked on every falling edge of
``hclk`` after ``hresetn`` rises. Every register is read in the first
cycles after ``hresetn`` rises and again at the end of the window, and
each read must end with known data and OKAY. The specification asks
nothing of ``scan_out`` in functional mode, so the bench only counts the
cycles in which it is unknown. Each unknown output is reported with its
first cycle, and the run ends with one PASS or FAIL line.

``make top-xcheck-broken`` runs the same check on a copy of the tile's RTL
in which the ``gather_valid`` register has no reset, and must fail.
``make top-xcheck-netlist`` runs it on the top's netlist with the tile's
netlists in place of the RTL. ``PLUSARGS=+reset_cycles=N`` holds both
resets for N cycles of their clocks.

=========================  ======  ===================================================
Run                        Result  Notes
=========================  ======  ===================================================
``top-xcheck``             PASS    56 control outputs on clk cycles 4 to 335, AHB-Lite
                                   outputs on 81 ``hclk`` cycles, 0.3 s
``top-xcheck-broken``      FAIL    ``gather_valid`` of all 16 tiles unknown from
                                   cycle 4, as intended
``top-xcheck-netlist``     FAIL    before review row R23 was fixed: STATUS, ERROR,
                                   DONE, ABORTS and SHIFT read unknown bits, 6 s
``top-xcheck-netlist``     PASS    after the fix, on a synthesized netlist of the
                                   top with the placed tile, at 4, 5, 8 and 40-cycle
                                   resets
=========================  ======  ===================================================

The netlist failure came from the register crossing (review row R23).
The reset exchange's ``echo`` flop had no reset, so with the shortest
resets the core side left reset while the fabric side's ``echo`` and the
synchronizers still held unknown values. The unknown reached the core's
``clear`` and stayed in the toggle handshake, and the status copy on
``hclk`` was never loaded. The RTL run did not show it, because an ``if``
on an unknown condition takes the ``else`` branch in RTL simulation. Each
side now holds its ``echo`` low during its own reset. The register guide
gives the reasoning for one-sided resets.

Root clock gate check
---------------------

The tile bench checks values, so a root clock gate that opens too often
passes it. ``make tile-gate-check`` therefore runs every tile bench run
again with a checker bound into ``epc_tile``
(``tests/clock_gate/epc_tile_gate_check.sv`` and
``epc_tile_gate_bind.sv``, with the bench unchanged). The checker sees
only the tile's pins and the gated root clock ``clk_root``. From the pins
alone it follows reset, CONFIG and the active flag (position below L'),
and it works out in which cycles the tile description allows the root
gate to be open. In every other cycle a rising edge of ``clk_root`` is a
violation. Cycles with ``scan_en`` high are not judged, because the test
enable opens every gate, and judging waits for the next reset after a
scan shift, because the shift leaves the tile in any state.

A cycle below is the cycle in which a value is at the pins, as in the
bench's progress lines. The enable comes from two flops (Tile, section
Clock gating and reset), so work in flight in one cycle opens the gate in
the next. Each event allows the gate to be open in these cycles after
it:

=================================  =======  =================================================
Event at the pins                  Cycles   Source in the tile description
=================================  =======  =================================================
``rst_n`` low                      1        Clock gating and reset: the root enable follows
                                            the pin in the first cycle
CONFIG, active tile or not         1 to 2   Clock gating and reset: the arrival flop in
                                            cycle 1, the CONFIG in the input register in
                                            cycle 1 keeps the gate open in cycle 2.
                                            Operations: CONFIG takes effect at once and
                                            has no result
any other operation, or a ring or  1 to 20  Operations: MAXC has the longest latency, its
partner entry, of an active tile            result in cycle 19. Outputs: the valid falls in
                                            the next cycle, and the enable flop adds one
operation or link entry of a tile  none     Operations: a tile that is not active ignores
that is not active                          every operation but CONFIG
=================================  =======  =================================================

The reset and CONFIG windows and the 20 cycles after MAXC are exact
readings. The checker does not hold each operation to its own latency.
Every operation and link entry of an active tile gets the window of
MAXC, which is conservative for all others. By the same reading a READ
needs the gate up to cycle 3 and the row rotation at L' = 2 up to cycle
11. The judged cycles of a tile that is not active include the time after
a reset before the first CONFIG and the time after a CONFIG that leaves
the tile inactive. An active tile is judged from the 21st cycle after its
last operation or link entry, or from the third after a CONFIG.

A run passes when the simulator exits without error, the bench prints
``BENCH PASS`` and no ``BENCH FAIL``, and the checker prints exactly one
summary line that says PASS. The checker fails a run that judged no
cycle, and a run without its summary line fails too. Each violation is
printed with its cycle, the time, whether the tile was active, the last
event and the cycle in which its window ended. After the runs on the RTL,
the script builds two mutants of the root enable in copies of the tile's
RTL, each by one exact substitution that must match once, and the check
must fail in at least one run of each:

======  ============================================================================
Mutant  Change
======  ============================================================================
106     ``op_hot[OP_CONFIG]`` in ``busy_operation`` held at 1, so any operation in the
        input register of a tile that is not active keeps the root clock running
108     ``work_arriving`` held at 1, so the root clock never stops
======  ============================================================================

The target runs in ``build/gate`` on 4 threads and takes about 6 s. The
logs are ``build/gate/rtl_test_NAME.log`` and
``build/gate/mutant_N_test_NAME.log``. CI runs it as the step
``tile-gate``.

Results on the RTL, with cycles judged and the longest stretch from a
tile's last event at the pins to the last rising edge of ``clk_root``:

=====================  ============  ==========  ================  =================
Run                    Judged        Not active  Active and quiet  Longest open tail
=====================  ============  ==========  ================  =================
``+test=workload``     2,550         0           2,550             20 after MAXC
``+test=width16``      167           0           167               20 after MAXC
``+test=width8``       81            0           81                20 after MAXC
``+test=width6``       83            0           83                20 after MAXC
``+test=width4``       53            0           53                20 after MAXC
``+test=width2``       25            0           25                20 after MAXC
``+test=inactive``     766           713         53                20 after MAXC
``+test=kept``         137           0           137               9 after APPLY
``+test=limits``       53            0           53                20 after MAXC
``+test=resets``       26            0           26                20 after MAXC
``+test=gaps``         28            0           28                10 after YACC
=====================  ============  ==========  ================  =================

Every run passed. The RTL closes the gate exactly 20 cycles after a
MAXC, so that window has no slack. Only ``+test=inactive`` holds a tile
that is not active for long, because the other runs give the CONFIG in
the first cycles after the reset. It is also the only run that catches
mutant 106:

======  ==============  ===============================================================
Mutant  Runs failed     First violation
======  ==============  ===============================================================
106     1 of 11         ``+test=inactive``, 450 violations in 766 judged cycles, from
                        cycle 61, where b3 at L' = 6 receives the GRAM operations
108     11 of 11        every judged cycle of every run, from cycle 9 of
                        ``+test=workload``
======  ==============  ===============================================================

::

   gate check: VIOLATION cycle 61 (64.134 ns): root clock rose in a tile that is not active, last event CONFIG in cycle 43, window ended in cycle 60
   gate: mutant 106 caught in 1 of 11 runs
   gate: mutant 108 caught in 11 of 11 runs
   tile gate check: PASS

The bench passes on both mutants. Sign-off runs the bench without the
checker, so its mutant draw still counts mutants 106 and 108 as
survivors.

Flat timing and clock checks
----------------------------

The sign-off command times each level on its own, with the tile in the top
by its Liberty view, and counts only the top's own registers in its clock
figures. Three scripts of the project therefore read both levels together,
and the share check reads each level's final database:

=============================  ===============================================
Script                         Content
=============================  ===============================================
``scripts/read_flat.tcl``      links the top's final netlist with the tile's,
                               reads the mode's SDC and the parasitics of both
                               levels, a tile's once for each of its 16
                               instances (``read_spef -path``)
``scripts/flat_timing.tcl``    setup and hold of one corner and mode, the
                               worst paths and the worst paths across tile
                               edges
``scripts/check_clocks.tcl``   insertion delay and skew of ``clk`` at every
                               register and SRAM clock pin, at the slow
                               corner in the functional mode
``scripts/check_shares.tcl``   SLVT and clock-gated shares of one level, and
                               of all levels once the tile's counts are given
=============================  ===============================================

Running the checks
~~~~~~~~~~~~~~~~~~

The checks run in the place-and-route tool (``$(PNR)``, see ``tools/``)
and take about half a minute a session. Each prints its progress and ends
with a PASS or FAIL line, and its report goes to ``build/stachecks/``.

========================  ========================================================
Target                    Runs
========================  ========================================================
``make flat-timing``      ``flat-timing-slow-func``, ``flat-timing-slow-shift``,
                          ``flat-timing-fast-func`` and ``flat-timing-fast-shift``,
                          one session each (use ``make -k`` to run all four after
                          a failure)
``make clock-check``      the clock check at the slow corner
``make share-check``      the tile, then the top with the tile counted 16 times
========================  ========================================================

The slow corner takes the SS libraries and the parasitics of the maximum
RC, the fast corner the FF libraries and those of the minimum RC. The SRAMs
have a typical view only, which both corners use with the SDC's 10%
derate. Only one corner is loaded in a session, because a second corner
mixes clock latencies between them. The inputs are set by these make
variables:

==========================  ==============================================
Variable                    Default
==========================  ==============================================
``FINAL_TILE_NETLIST``      ``build/epc_tile/final.v``
``FINAL_TOP_NETLIST``       ``build/epc_top/eco_route.v``
``final_tile_spef``         ``build/epc_tile/epc_tile_CORNER.spef``
``final_top_spef``          ``build/epc_top/eco_route_CORNER.spef``
``FINAL_TILE_DB``           ``build/epc_tile/final.odb``
``FINAL_TOP_DB``            ``build/epc_top/eco_route.odb``
``CLOCK_TREE_BUILT``        1. With 0 the clocks stay ideal, for levels
                            that have no tree yet.
==========================  ==============================================

The limits can be changed for a trial by environment variables, for
example ``SKEW_LIMIT=50 make clock-check``:

=========================  ========  =====================================
Variable                   Default   Limit
=========================  ========  =====================================
``INSERTION_LIMIT``        595 ps    latest clock arrival at a sink
``SKEW_LIMIT``             100 ps    spread of the sinks' clock arrivals
``PORT_GROUP_LIMIT``       50 ps     port registers from their own mean
``SLVT_LIMIT``             25%       SLVT cells of all cells
``GATED_LIMIT``            92%       flops behind a clock gate, at least
``UNANNOTATED_LIMIT``      10        loaded drivers without parasitics
=========================  ========  =====================================

What fails
~~~~~~~~~~

A flat timing run fails on negative setup or hold slack, and also when a
netlist or SPEF file is missing, when a cell is in no netlist or library,
when the top does not hold exactly 16 tiles, when more than 10 loaded
drivers have no parasitics, or when an endpoint is unconstrained. Drivers
without loads and tie cells are not counted as unannotated, because no
transition is timed on their nets. The SDC is read with ``SIGNOFF_MODE``
set, so ``scan_en`` is held at 0 in the functional mode as at sign-off.

The clock check takes each sink's clock arrival midway between the early
and the late arrival, so that the 5% derates do not appear as skew. The
insertion delay is the latest late arrival, which is the stricter reading
of the budget. The sinks are the rising-edge flops of ``clk`` at both
levels and the SRAM clock pins. Clock gates are left out because they
drive the tree. The port registers are the registers of ``clk`` at the
ends of the timed paths from the top's inputs and to its outputs, with
``clk``, ``hclk``, ``rst_n``, ``scan_en`` and ``test_mode`` left out.
Only the top's own port registers are held to 50 ps, as at sign-off. The
tile registers on top ports are the ends of the tile scan chains, and
their arrivals are reported beside them. The check fails when no tree is
built. ``make clock-check`` runs it at the slow corner, where the limits
apply, and again at the fast corner, and each run also reports the tiles'
clock pins, each tile's registers from its own pin and the ``hclk``
registers, unjudged. The integration notes take their clock table from
these two reports (``build/stachecks/clocks_slow.txt`` and
``clocks_fast.txt``).

Note that the SDC's port delays count from a register near the mean clock
arrival of every register in the flat design, tiles included. While the
tile registers are clocked later than the top's, that reference lies
later than at sign-off of the top alone, and the top's port paths read
worse in the flat runs.

The share check counts every cell except taps, fill, decap and macros. A
flop counts as gated when its clock pin is reached from a clock gate
through buffers and inverters alone. A flop clocked through any other
cell fails the check.

Results on the placed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until the routed levels exist, the scripts were run on the placed
databases of both levels, with netlists written from them and parasitics
estimated from the placement. These figures are estimates. The placed
levels have no clock tree, so flat timing ran with ideal clocks:

===================  ==============  ===========  ================  ==============  ======
Run                  Setup WNS       Hold WNS     Setup WNS across  Hold WNS        Result
                                                  tile edges        across edges
===================  ==============  ===========  ================  ==============  ======
slow, functional     59.2 ps         31.8 ps      165.2 ps          48.0 ps         PASS
slow, shift          7,137.3 ps      31.8 ps      7,169.4 ps        48.0 ps         PASS
fast, functional     337.3 ps        1.2 ps       468.0 ps          15.8 ps         PASS
fast, shift          7,448.9 ps      1.2 ps       7,448.9 ps        15.8 ps         PASS
===================  ==============  ===========  ================  ==============  ======

The clock check fails on the placed levels, as it must without a tree:
the clock port drives the tile clock pins and the top's gates through
unbuffered nets, which gives a latest arrival of 21.2 ns and a spread of
11.2 ns over 102,148 sinks.

=====================  ===============================  ============  ======
Share                  Measured                         Limit         Result
=====================  ===============================  ============  ======
SLVT, tile             3,018 of 32,470 cells, 9.3%      at most 25%   pass
SLVT, top              3,343 of 73,262 cells, 4.6%      at most 25%   pass
SLVT, all levels       51,631 of 592,782 cells, 8.7%    at most 25%   pass
gated flops, tile      5,559 of 5,562, 99.9%            at least 92%  pass
gated flops, top       12,919 of 13,396, 96.4%          at least 92%  pass
gated flops, all       101,863 of 102,388, 99.5%        at least 92%  pass
=====================  ===============================  ============  ======

A second set of runs took the databases of both levels after clock tree
synthesis, again with parasitics estimated from the placement. The top's
tree was built against the tile's timing view from placement, which
leaves out the tile's own tree, so the tile registers are clocked about
270 ps after the top's:

=========================  ==================================  ========  ======
Clock figure               Measured                            Limit     Result
=========================  ==================================  ========  ======
insertion delay            870.3 ps, a tile register           595 ps    FAIL
skew                       302.0 ps over 102,148 sinks         100 ps    FAIL
port registers of the top  837, 512.0 to 592.0 ps, 67.0 ps     50 ps     FAIL
                           from their mean of 525.0 ps
top registers              507.3 to 592.0 ps
tile registers             782.1 to 809.4 ps, about 15 ps
                           within each tile
=========================  ==================================  ========  ======

===================  ==========  ==========  ================  ==============  ======
Run                  Setup WNS   Hold WNS    Setup WNS across  Hold WNS        Result
                                             tile edges        across edges
===================  ==========  ==========  ================  ==============  ======
slow, functional     -433.5 ps   -223.1 ps   -433.5 ps         -132.4 ps       FAIL
slow, shift          7,011.9 ps  -223.1 ps   7,141.8 ps        -132.4 ps       FAIL
fast, functional     127.1 ps    -134.1 ps   143.4 ps          -81.6 ps        FAIL
fast, shift          7,423.2 ps  -134.1 ps   7,464.6 ps        -81.6 ps        FAIL
===================  ==========  ==========  ================  ==============  ======

The worst setup paths run from ``rst_n`` through the reset bypass
multiplexer into the tiles. Its input delay of 0 counts from the
reference register's clock arrival (859.9 ps here), which the
``-ignore_clock_latency`` of its one-period bound does not remove. The
worst hold paths end at the ``prec_out_data`` ports, whose registers are
clocked about 250 ps before that reference. Across tile edges, hold fails
from the broadcast registers of the strip into the tiles, because the
tile registers capture about 270 ps after the strip launches.

On the routed levels (tile-route-2 and top-route-2 with its
threshold-voltage ECO, 16 tiles and the top, 666,782 cells), the flat
checks gave:

======================  ============================================  ======
Check                   Result                                        Verdict
======================  ============================================  ======
flat, slow, func        setup +20.3 ps, hold +5.7 ps                  PASS
flat, slow, shift       setup +7,109.8 ps, hold +5.7 ps               PASS
flat, fast, func        setup +281.9 ps, hold -20.6 ps from           FAIL
                        ``dn_peer_ready``, -9.8 ps on ``dn_rx_data``
flat, fast, shift       hold -20.6 ps, the same paths                 FAIL
insertion delay         596.9 ps nominal, 637.2 ps late at the        FAIL
                        slowest register, at most 595 ps
skew                    109.1 ps with the SRAM clock pins (59.9 ps    FAIL
                        over the registers), at most 100 ps
port registers          28.5 ps from their mean, at most 50 ps        PASS
SLVT share              tile 10.7%, top 6.4%, all levels 10.1%        PASS
clock-gated flops       tile 99.9%, top 96.7%, all levels 99.4%       PASS
======================  ============================================  ======

The fast-corner hold misses lay at the down link's input port registers,
where the flat run counts the inputs from the mean arrival over both
levels, and which the tree clocked 34 ps after the mean of the top's
registers. The second ECO on the routed top (``runs/top-eco-2.rst``)
clocks them earlier and puts buffers ahead of the port inputs with
little hold. On its layout the flat checks gave:

======================  ============================================  ======
Check                   Result                                        Verdict
======================  ============================================  ======
flat, slow, func        setup +20.3 ps, hold +5.7 ps                  PASS
flat, slow, shift       setup +7,098.7 ps, hold +5.7 ps               PASS
flat, fast, func        setup +280.0 ps, hold +0.2 ps                 PASS
flat, fast, shift       setup +7,448.1 ps, hold +0.2 ps               PASS
insertion delay         585.4 ps midway, 623.8 ps late at             FAIL
                        ``u_dn_port.rx_valid_q``, at most 595 ps
skew                    88.5 ps over 105,852 sinks with the SRAM      PASS
                        clock pins, at most 100 ps
port registers          22.8 ps from their mean, at most 50 ps        PASS
SLVT share              tile 10.7%, top 6.5%, all levels 10.1%        PASS
clock-gated flops       tile 99.9%, top 96.7%, all levels 99.4%       PASS
======================  ============================================  ======

The insertion delay is judged by the latest late arrival, which carries
the 5% derate; taken midway between early and late arrival it meets
595 ps.

The released layouts (run ``release-1``, which rebuilt those of
``tile-route-3`` and ``top-route-3`` from a clean checkout) have the
tile's faster clock tree and the top's scan chains reordered after the
tree. On them the flat checks gave:

======================  ============================================  ======
Check                   Result                                        Verdict
======================  ============================================  ======
flat, slow, func        setup +33.2 ps, hold +31.6 ps                 PASS
flat, slow, shift       setup +7,001.6 ps, hold +31.6 ps              PASS
flat, fast, func        setup +296.7 ps, hold +6.8 ps                 PASS
flat, fast, shift       setup +7,430.3 ps, hold +6.8 ps               PASS
insertion delay         535.7 ps late at                              PASS
                        ``u_sequencer.u_cordic.input_re[0]``, 497.7
                        ps midway, at most 595 ps
skew                    93.1 ps over 105,852 sinks with the SRAM      PASS
                        clock pins, at most 100 ps
port registers          18.1 ps from their mean, at most 50 ps        PASS
SLVT share              tile 7.6%, top 6.7%, all levels 7.5%          PASS
clock-gated flops       tile 99.9%, top 96.7%, all levels 99.4%       PASS
======================  ============================================  ======

Power at three loads
--------------------

The specification limits the standard-cell power of the node at idle to
15% of its power at full load, and at partial load to 30%. ``make power``
measures all three loads on the final netlists of both levels, with their
extracted parasitics, at the typical corner (TT, 0.7 V, 25 C), and prints
both ratios. The sign-off command reports the power of one workload only,
so the ratios are a check of the project's own.

Each load is a run of the top-level bench, and its power is taken over a
window in which the node is in steady state:

============  ======================  ===================================================  =============
Load          Run                     Window                                               Length
============  ======================  ===================================================  =============
full          ``+test=workload``      from the last precoder beat of the first subband     one tail
                                      to that of the second                                period
partial       ``+test=partial``       from the start of the case to the end of its         11,000 cycles
                                      11,000-cycle period
idle          ``+test=idle``          the last 5,000 cycles, with a register access        5,000 cycles
                                      every 250 cycles
============  ======================  ===================================================  =============

Method
~~~~~~

``tb/power/epc_power_window.sv`` is bound into ``epc_tb``. It reads the
bench's own records of the run and prints the window as ``POWER window``
with its first and last cycle and their times in picoseconds. It changes
nothing in the bench.

The target runs the bench twice for each load, on the netlists (the top,
and the tile netlist for all sixteen instances) with the SRAM models of
``tb/models/`` and the platform's cell models, in four-state, from unknown
values and with zero delay. The first run goes to its end and finds the
window, so the netlists must also pass the bench. In the second run the
simulator writes the switching activity of ``epc_tb.dut`` as SAIF from the
start of the window and stops at its end. Every tile instance therefore
has its own activity. The window is taken from the netlists and not from
the RTL, because the two can differ by some cycles while the RTL moves
ahead of the last layout.

``scripts/power_level.tcl`` reads one level with its parasitics, its SDC
and the TT libraries. For each load and each instance of the level, it
gives every pin of each net the toggle rate and the share of high time
that the simulation recorded for that net, and reports the power. The
tile is reported once for each of its 16 instances, and the top once,
with the tile as its Liberty view. The simulator lists every net once, in
the scope that holds it, while the timer's ``read_saif`` matches a name
only to a pin of its scope, so the script sets the activity itself.
Standard-cell power is the total less the power of the macro instances
(the SRAMs, and the tiles in the top, whose view carries no power). The
SRAMs' own power from their Liberty view is printed apart for
information. Their 5 mW each is a figure for the IR-drop analysis and does
not enter the ratios.

``scripts/power_loads.tcl`` adds the tiles and the top for each load,
checks the runs and the annotation, and writes ``build/power/power.txt``:

=====================  ===========================================================
Check                  Fails when
=====================  ===========================================================
window run             it does not end in ``BENCH PASS``, or prints no window
activity run           it prints a failed check, does not reach the window's first
                       cycle at the same time, or differs from the window run in
                       any of the bench's notes before the window's end
activity file          it covers a span that differs from the window by more than
                       one clock period
annotation             in any instance fewer than 99% of the level's nets receive
                       simulated activity. Cell pins without activity, nets of the
                       file that are not found in the level, and nets that were
                       unknown for part of the window are counted.
results                a file, a result of any of the 16 tiles or the top at any
                       load, or a number is missing
ratios                 idle is above 15% or partial load above 30% of full load
breakdown              the group rows or the unit rows of a level differ from its
                       standard-cell power at idle or at full load by more than
                       0.5%, a row is missing for any of the 16 tiles, or a line
                       of a breakdown file is not understood
=====================  ===========================================================

The limits can be changed for a trial by environment variables
(``IDLE_LIMIT``, ``PARTIAL_LIMIT`` and ``ANNOTATED_LIMIT``, as fractions).

Breakdown by group and by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At idle and at full load, ``scripts/power_level.tcl`` also sums the power
of every standard cell of each instance by group and by unit, and writes
the rows to ``build/power/epc_tile_breakdown.txt`` and
``build/power/epc_top_breakdown.txt``. ``power.txt`` then gives each
level's rows for all its instances and, for the tile, for one instance on
average. The groups carry their dynamic power (internal and switching),
and leakage is a row of its own:

=================  ==========================================================
Group              Cells
=================  ==========================================================
clock network      buffers, inverters and clock gates reached from a clock
                   port through clock pins alone
sequential         flops and latches
hold buffers       buffers that hold repair added (``hold`` and a number)
repeaters          other buffers and inverters that layout added: setup
                   repair, port buffers and the scan enable tree
combinational      every other cell, synthesis's own buffers and inverters
                   included
leakage            the leakage of every cell above
=================  ==========================================================

A unit holds the registers, clock gates, macros and output ports whose
names match its pattern in ``scripts/power_units.tcl`` (the first match
counts). The clock network is the unit ``clock tree``. Every other cell
takes the units of the registers, gates, macros and output ports that its
outputs reach through logic, in equal shares, so a repeater or a hold
buffer counts with the registers it feeds, and the logic of a clock
gate's enable counts with the registers behind the gate. A cell that
reaches nothing goes to the unit that its own name matches.

=========  ============================================================================
Level      Units
=========  ============================================================================
tile       G column, V column, MAC unit 0, MAC unit 1 (with its base register), APPLY
           buffers (the groups of the flop table in the tile description), port
           registers (inputs, gather, ring and partner outputs), control (the rest),
           clock tree
top        CORDIC unit, divider, sequencer (the rest of it), registers (the AHB-Lite
           slave, both register banks and the reset synchronizer), link ports, row
           ports, strip control and SRAM ports (the rest), clock tree
=========  ============================================================================

Because every cell is in one group and its shares of units add up to one,
each kind of row adds up to the level's total. The summary checks this
within 0.5% and fails otherwise. ``make power-check-bad`` drops the tile's
clock tree rows at full load from a copy of the breakdown and runs the
summary on it, which must fail.

Running the check
~~~~~~~~~~~~~~~~~

Run ``make power`` once both levels are routed. The inputs are set by
these make variables:

========================  ===========================================================
Variable                  Default
========================  ===========================================================
``POWER_TILE_NETLIST``    ``build/epc_tile/final.v``
``POWER_TOP_NETLIST``     ``build/epc_top/final.v``
``POWER_TILE_SPEF``       ``build/epc_tile/epc_tile_typical.spef``
``POWER_TOP_SPEF``        ``build/epc_top/eco_route_typical.spef``
``POWER_TILE_LIBERTY``    ``build/epc_tile/epc_tile_typical.lib``
``POWER_STAGE``           ``final``. With ``placed`` the target reads the copies of
                          the placed databases and their netlists that ``make
                          power-placed-netlists`` writes into ``build/power/placed/``,
                          and estimates the wires from the placement.
========================  ===========================================================

The netlists must hold no fill, tap or decap cells, as the project's
netlist export writes them. The platform's cell models name the
regular-Vt cells only, so the target copies each model file once for every
Vt flavour into ``build/power/cells/`` and names every primitive instance
in them, which the simulator requires. The simulator's commands stand in
``tools/`` (``SIM_GATE`` and ``SIM_ACTIVITY``).

Limits of the method
~~~~~~~~~~~~~~~~~~~~

The gate-level runs have zero delay, so they record no glitches, and the
combinational power is a lower bound. Glitches come mostly from the
arithmetic, which is busiest at full load, so the ratios are more likely
overstated than understated. Each level is analyzed on its own. A net
that crosses a tile edge is charged to its driver, and the top sees the
tile's pins through the tile's timing view. Only the typical corner is
analyzed. The clock ports
take the clock's activity, and output ports take their driver's, so both
are listed as ports without activity of their own.

Power on the placed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

Until both levels are routed, the check was run on the placed databases
(``POWER_STAGE=placed``), with netlists written from them and wires
estimated from the placement. These figures are estimates. The placed
levels have no clock tree, so the power of the tree's buffers is missing
at every load.

========  ===============  ============  ============  =================
Load      Tiles, all 16    Top           Total         Share of full
========  ===============  ============  ============  =================
full      108.98 mW        5.90 mW       114.88 mW     100%
partial   3.59 mW          1.72 mW       5.31 mW       4.62%, limit 30%
idle      0.80 mW          1.18 mW       1.98 mW       1.73%, limit 15%
========  ===============  ============  ============  =================

At full load each tile takes between 6.73 and 6.87 mW. At idle every tile
takes 0.050 mW, nearly all of it leakage, because its root clock gate is
closed. At partial load the eight active tiles take 0.36 to 0.37 mW and
the eight gated ones 0.082 mW. The full-load window on these netlists is
10,578 cycles long. The SRAMs' Liberty view gives 25.0 mW for the nine
macros at idle and 25.7 mW at full load, outside the figures above.

The routed tile was also analyzed with its own netlist, clock tree and
typical parasitics, in the same runs with the placed top. The sixteen
tiles then take 124.98 mW at full load (7.75 to 7.89 mW a tile), 5.16 mW
at partial load and 1.93 mW at idle (0.12 mW a tile). With the placed top
added, idle comes to 2.4% and partial load to 5.3% of full load. Every one
of the routed tile's 39,171 nets received activity.

Every signal net of both levels received simulated activity in every
instance. The two nets left at each level are the supply nets of the
database. The 348 tile ports and 652 top ports without activity of their
own are the output ports and clock ports.

The netlists start from unknown values, and a register that no clock has
loaded since power-up stays unknown. A net that stays unknown does not
switch and adds leakage only, taken at a duty of one half. A net that
becomes known during the window loses at most its first transition. The
nets unknown for part or all of the window are:

========  ======================================  ============================
Load      Tile nets, of 16 x 35,470               Top nets, of 81,466
========  ======================================  ============================
full      31,995                                  10,185
partial   169,237                                 67,926
idle      169,029                                 68,132
========  ======================================  ============================

The output of every clock gate, 68 in each tile and 388 in the top, is
known throughout every window, so the clock activity is complete.

The whole target took 16 to 18 minutes on 4 threads while the machine
was shared. The gate-level runs without activity take 3 to 14 s each.
Writing the activity dominates, at 19 s for idle, about 70 s to 270 s for partial
load and 470 s to 540 s for full load, depending on the load on the
machine. The analysis of both levels takes about 2 minutes.

The check fails as it should on a bad input. With the top's scope given
for the tiles, only 1,412 of the tile's 35,472 nets were found and the
ratios read 60% and 71%. The check reported the annotation below 99% and
one tile result in place of 16 at each load, and ended in ``POWER FAIL``.
A later run of the same netlists failed on its window run, because the
bench in the checkout now reads the ``NEXT_SUBBAND`` register, which the
placed netlists predate. Its power figures were unchanged.

On the routed levels (tile-route-2 and top-route-2 with its ECO, with
extracted parasitics at the typical corner), ``make power`` gave:

========  ===========  =========  ==========  ===============
Load      Tiles (mW)   Top (mW)   Total (mW)  Share of full
========  ===========  =========  ==========  ===============
full      122.42       10.07      132.50      100%
partial   5.14         5.13       10.26       7.74%, PASS
idle      1.86         4.42       6.28        4.74%, PASS
========  ===========  =========  ==========  ===============

Every net of both levels was annotated, and the SRAMs' own 25.0 to 25.6 mW
is apart from these figures.

On the layout of the second ECO (top-eco-2), whose 36 new buffers and 140
clock-cell swaps change the top alone, ``make power`` gave 6.305, 10.289
and 132.524 mW: idle 4.76% and partial load 7.76% of full load, PASS.

On the released layouts (run ``release-1``) ``make power`` gave 5.917,
9.769 and 130.341 mW: idle 4.54% and partial load 7.49% of full load,
PASS. The SRAMs' own 25.0 to 25.6 mW is again apart from these figures. On the layouts
of release 1.2 (run ``signoff-6``) it gave 5.665, 9.049 and 124.333 mW:
idle 4.56% and partial load 7.28%, PASS. The breakdowns of both releases
are in ``runs/power-1.rst`` and ``runs/power-4.rst``.
