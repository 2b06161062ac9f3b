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

The node numbers its subbands from 0 after each core reset, in the order
in which their rows arrive. The bench rewrites the subband field of every
header, sent and expected, to the node's own count. Cases can therefore
follow one another without a reset, and a case can be repeated. A run can
also use only the first subbands of a case.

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
                        one. ERROR takes two cycles, the first with
                        ``ahb_hreadyout`` low. IDLE and BUSY get a zero-wait
                        OKAY.
registers after a case  STATUS (core ready, both link states, not busy, no
                        subbands held), CTRL, LAYERS and SIGMA2 as written,
                        ERROR as the case expects (then cleared by W1C),
                        DONE and ABORTS advanced by the case, and SHIFT equal
                        to the shift in the eigenvector header of the last
                        subband, as sent at a tail or received at a middle
                        or head node.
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
``+test=registers``       Every register at reset, every writable value (with   R14, R15
                          non-zero ``ahb_hburst`` and ``ahb_hprot``), refused
                          values (LAYERS 0, 17 and 31, SIGMA2 0),
                          writes to read-only registers, reserved and
                          misaligned addresses, byte, halfword and doubleword
                          transfers, IDLE, BUSY and unselected transfers,
                          back-to-back transfers with an ERROR between them,
                          and a read in the first cycle after ``hresetn``.
``+test=reset_core``      ``rst_n`` alone during a forward pass, and again      R6, R7, R8, reset
                          during precoder output, each followed by the same     rules
                          case with its first row beat in the first ready
                          cycle and a register write in the first ``hclk``
                          cycle after ``rst_n`` rises. Then ``rst_n`` during
                          an L = 8 subband, L = 16 written in the first cycle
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
                          passed it on.
========================  ====================================================  ==================

Figures
-------

``FIGURE tail_cycles N`` is the longest interval between the last
precoder beats of successive subbands in the workload run, in which the
upstream neighbour always has the next Gram message waiting.

``FIGURE relay_cycles N`` is the longest, over the subbands of the relay
run, of the forward pass plus the return pass. The forward pass runs from
the cycle in which the Gram header is accepted on ``up_rx`` to the cycle
of the last ``dn_tx`` beat. The return pass runs from the cycle in which
the eigenvector header is accepted on ``dn_rx`` to the cycle in which the
last precoder beat is taken. The rows of a subband are complete just
before its Gram header arrives, so the forward pass also covers a node
that starts its own Gram sum as soon as its rows are in. The relay run
also prints, for the head, the cycles from the last row beat to the last
``dn_tx`` beat, for information.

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
* After a layer mismatch ERROR.abort and ABORTS are not checked. After an
  abort message ABORTS is not checked either.
* A header of unknown kind is a message of one beat.
* A read of DONE or ABORTS after ``hresetn`` returns the core's count,
  because the registers hold copies of it.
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
* A Gram message for a subband that the node has already passed on is
  dropped with its credits returned, sets no ERROR bit and changes nothing
  else, as the strip controller guide states for a message whose slot has
  moved on (section "Messages").

The bench does not cover a W1C write of ERROR in the same core cycle as the
core sets the bit, the order in which the tiles serve eigenvector and Gram
messages (only the results are compared), or the ``shift`` mode, which the
scan simulation covers.

Results
-------

Every run passes in Verilator and in four-state in the project's
simulator, and the figures are the same in both.

====================  ================================  ======
Figure                Value                             Limit
====================  ================================  ======
``tail_cycles``       10,472                            11,000
``relay_cycles``      780 (forward 301, return 479)     800
====================  ================================  ======

Sign-off's mutant check catches 29 of 30 mutants over all modules and 19
of 20 in control logic, and the runs reach 95.7% of the RTL's lines and
94.5% of its branches. The two survivors of that draw cannot be seen at
the ports:

* In the CORDIC unit, loading the low imaginary partial product of s in
  every cycle changes nothing, because the result register takes it only
  in the cycle after a replay result, when it holds the same value either
  way.
* In the tile's product clamp, a wrong bit in the positive 33-bit clamp
  value shows only where a product of 2^32 or more meets an accumulator
  within 2^24 of -2^31. Such a product needs Y = -2^31 (1 + j) and an
  eigenvector entry of -1 - j in the P stage, which no tail sends.

The design runs at about 4,000 to 5,000 cycles a second in sign-off's
Verilator build, busy or idle, so the twelve runs take about 27 s of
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

Chain bench
-----------

Some rules of the specification show only on a real chain: the head's
start rule with eigenvector work served first (R16), the ready drop that
carries an abort along the chain (R18), and the abort message of a layer
mismatch (R19). The chain testbench ``epc_chain_tb`` connects four
``epc_top`` instances as head, first middle node (``middle1``), second
middle node (``middle2``) and tail, with ``up_*`` of each node wired to
``dn_*`` of the node before it. The head's upstream link and the tail's
downstream link stay idle and down. Each node has its own AHB-Lite master,
channel-row source and precoder sink, and each link has a monitor.

=================================  ==============================================
File                               Content
=================================  ==============================================
``tests/chain/epc_chain_tb.sv``    nodes, link relay, scoreboard, register
                                   checks, the runs
``tests/chain/epc_chain_pkg.sv``   link monitor, row feeder, precoder sink
``tests/chain/run.sh``             case check, build and runs
``tb/epc_ahb_master.sv``           AHB-Lite master, one for each node
``model/make_chain_case.tcl``      the chain case in ``tests/cases/chain``
=================================  ==============================================

The bench steps on the falling edge of ``clk`` as the top-level bench does,
and it passes every link signal from node to node in that step. A port
register changes only at the rising edge, so the neighbour sees it in the
same cycle as over a wire, and no simulator can order a gated clock in one
node against a flop of the next.

The chain case holds 48 subbands run through the whole chain by the model,
with every node's rows, precoder rows and sent link messages. Its
``README.rst`` gives the format and the layer counts. A run uses a window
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

========================  ====================================================  ======
Plusargs                  What the run does                                     Covers
========================  ====================================================  ======
``+test=chain``           Subbands 0 to 5 of the case at L = 8, the rows of     R16
                          all six offered at once to every node. The
                          precoder output of ``middle1`` stalls half of the
                          time and is held for 5,000 cycles from its first
                          beat, so that the eigenvectors of subband 1 and the
                          Gram message of subband 2 both wait for its tiles.
                          Its precoder rows of subband 1 must then start
                          before it passes on the Gram message of subband 2.
``+test=chain_reset``     Sixteen subbands at L = 2, then two at L = 8. The     R18
                          head's core is reset while the Gram message of the
                          second one is under way from ``middle1`` through
                          ``middle2`` to the tail. ``middle2`` and the tail
                          must drop their partial messages, the ready drop
                          must pass from node to node, and the two subbands
                          are aborted at every node. Two more at L = 8 must
                          then complete exactly everywhere.
``+test=chain_mismatch``  A change of L that reaches one node before a          R19
                          subband starts and the others after it, first from
                          8 to 2 with ``middle1`` written first, then from 2
                          to 1 with ``middle2`` written first. Each
                          mismatched subband must be aborted at every node
                          and leave no subband held. Then eighteen subbands
                          at L = 1, whose rows must take the slots of the two
                          aborted subbands again without a cycle of waiting.
========================  ====================================================  ======

A core reset restarts the node's subband count at 0 while its neighbours
keep theirs, and the specification gives no way to bring the counts
together again. The reset run therefore brings every node to eighteen
subbands before the reset, so that the counts agree after it.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain bench takes the readings of the top-level bench and the
following ones.

* Every subband offered to a node ends in DONE or in ABORTS, so after
  aborts the two counts add up to the subbands offered. No rows wait in a
  buffer when a run resets a node.
* The interface description leaves open what a node sends for a message
  that is under way when its subband is aborted. Once an abort header for
  the subband has been seen, the bench takes a zero beat in place of the
  model's, as the strip controller guide gives it (section "Mismatch and
  aborts"). Precoder rows cut by an abort are treated the same way.

Results
~~~~~~~

=====================  =======  ======  ======
Run                    Cycles   Time    Result
=====================  =======  ======  ======
``chain``              25,993   56 s    pass
``chain_reset``        22,484   52 s    pass
``chain_mismatch``     21,443   42 s    pass
=====================  =======  ======  ======

The times are those of the Verilator build at about 450 to 520 cycles a
second for the four nodes, and the build itself takes about 8 minutes.

In the chain run at most one earlier subband waited for eigenvectors when
the head started a subband. ``middle1`` had the Gram message of subband 2
from cycle 4,490 and the eigenvectors of subband 1 from cycle 7,906, both
before its output was released at 9,065. Its precoder rows of subband 1
began at 9,442 and the Gram message left at 9,748. Apart from the hold, no
port was idle for more than 3,512 cycles.

In the reset run ``middle1``, ``middle2`` and the tail each dropped their
ready on the opposite link 6 cycles after their upstream peer's ready
fell, for 16 cycles. ``middle2`` dropped a partial Gram message of 6 of
its 33 beats and the tail one of 1 beat. Afterwards the three nodes read
ERROR.abort, DONE 18 and ABORTS 2, the head DONE 2, and both later
subbands matched the model at every node.

In the mismatch run both middle nodes read ERROR 0x5 (mismatch and abort
message) and the head and tail 0x4, with DONE 20 and ABORTS 2 at every
node. The head and ``middle1`` filled the Gram messages of the aborted
subbands with 34 and 2 zero beats, and the rows of subbands 19 and 21 were
taken without a wait at every node.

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

Run ``tests/chain/run.sh`` from the project's root, or give it the names
of the runs you want. It regenerates the chain case into
``build/chain/case`` and stops if that differs from ``tests/cases/chain``,
builds the bench in ``build/chain/vlt`` with Verilator (about 8 minutes on
4 threads, skipped when nothing has changed), and runs each test with its
progress lines. The last line gives the number of runs passed and failed,
and each run's log is ``build/chain/TEST.log``. The chain bench runs in
Verilator only.
