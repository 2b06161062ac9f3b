Sequencer
=========

The sequencer ``epc_sequencer`` runs one job at a time on the sixteen
tiles. It issues the tile operations of the specification (section "Tile
operations") on the broadcast bus, feeds the pivots to the CORDIC unit and
the eigenvalues to the divider, collects results from the tiles' gather
outputs, and exchanges beats with the strip controller. The controller
decides which job runs next and moves the link and row data. The
sequencer holds the CORDIC unit and the divider, which "CORDIC unit and
divider" describes, and five submodules:

==================  =========================================================
Module              Content
==================  =========================================================
``epc_seq_rows``    row feeder: channel-row reads and the GRAM and YACC
                    operations built from them
``epc_seq_gather``  gather selection, four 32-bit lanes, and the gather
                    register
``epc_seq_bcast``   broadcast register and its source selection
``epc_seq_coef``    eight entries of 62 bits: the rotation coefficients of
                    a step, then the 16 values of D
``epc_seq_tags``    column tag of every tile under the circle ordering
==================  =========================================================

Every output comes from a register or from a gate or two after one, except
``gin_pop`` and ``ein_pop``, which also follow ``gin_valid`` and
``ein_valid`` in the same cycle. The broadcast outputs come straight from
the broadcast register, and the gathered tile data is registered once
after the lane selection.

Jobs
----

A job starts when ``job_valid`` and ``job_ready`` are both high. The
sequencer copies the job fields and derives the active width
L' = L + (L mod 2) and m = L'/2. It drives ``ring_width`` with L' for the
whole job.

=======  ==================================================================
Kind     Phases
=======  ==================================================================
forward  CONFIG, own Gram sum, upstream sum with the Gram beats out on
         ``gout``
tail     CONFIG, own Gram sum, upstream sum, normalization, six sweeps,
         eigenvalues and divider, V rows and D (out on ``eout`` when
         ``job_send`` is set), Y and P stages with the precoder beats out on
         ``pout``
return   CONFIG, V and D from ``ein``, Y and P stages
=======  ==================================================================

A forward job at the head has no upstream message. It still issues the
UADD operations, with zero data, because they show each Gram entry on the
gather outputs. A forward job with ``job_upstream`` and without
``job_send`` adds the message and sends nothing.

The table gives the cycles of each phase at L = 16 and ``MAC_UNITS`` = 2,
with every stream ready, as measured by the unit test with the RTL of the
tiles, the CORDIC unit and the divider. A job counts from the cycle it is
accepted to the cycle ``job_done`` is high.

==============================================  =========  ============
Phase                                           Cycles     Job
==============================================  =========  ============
CONFIG and row-feeder fill                      7          forward, tail
own Gram sum, 17 slots of 8 GRAM operations     136        forward, tail
upstream sum, 128 UADD operations               129        tail
upstream sum and the last ``gout`` beat         140        forward
normalization                                   45         tail
Jacobi step                                     109        tail
90 steps                                        9,810      tail
eigenvalues                                     22         tail
V rows and VLOAD, 64 beats                      118        tail
D beats and DLOAD                               4          tail
CONFIG, then V and D from ``ein``, 68 beats     70         return
Y and P stages, first pair 55, then 7 of 49     398        tail, return
last P beats                                    24         tail, return
tail job                                        10,693
forward job                                     283
return job                                      492
==============================================  =========  ============

At ``MAC_UNITS`` = 1 a tail job takes 15,397 cycles, a forward job 419
and a return job 740.

Tile timing
-----------

The sequencer never waits for a tile. It issues every operation a fixed
number of cycles after the one it depends on, so the tile latencies are
parameters at the top of ``epc_sequencer.v``. An operation decided in cycle
c is on the broadcast register in c + 1, in the fanout register of the top
in c + 2 and in the tiles' input registers in c + 3. The table counts from
that last cycle. The results come back through two gather registers of the
top for each column pair of tiles, so the lane selection sees a result
``GATHER_STAGE`` = 2 cycles after the tile's gather output shows it. A
result that the table puts on the gather outputs in cycle c + 3 + n is
therefore captured in cycle c + 5 + n.

================  =====  ======================================================
Parameter         Value  Meaning
================  =====  ======================================================
``TILE_GATHER``   1      READ, RDV and RDY results on the gather outputs
``UADD_GATHER``   5      UADD sum on the gather outputs, through the MAC
``MAXC_GATHER``   18     MAXC result, after the walk over 16 entries
``MAC_WRITE``     5      a MAC result is in the column, so MAXC follows the
                         last GRAM or UADD by 5 cycles
``Y_FORM``        10     Y in the holding register after the last YACC (11 at
                         ``MAC_UNITS`` = 1)
``P_FORM``        5      P in the holding register after the last PACC (6 at
                         ``MAC_UNITS`` = 1)
``APPLY_DRAIN``   6      TURN after the last APPLY; the READ that follows TURN
                         then finds the last ring write in the column
``SINGLE_DRAIN``  9      the same at L' = 2, where the only row pair finishes in
                         a second window of the tile's schedule
``SHIFT_CYCLES``  17     next operation after SHIFT, which rewrites entry 15 in
                         its 17th cycle
================  =====  ======================================================

A GRAM and a UADD on the same entry must be at least two cycles apart,
because the MAC reads the entry three cycles after the operation and writes
the sum a cycle later. The GRAM slots keep them apart, and one idle cycle
separates the last GRAM from the first UADD. At ``MAC_UNITS`` = 1, YACC and
PACC are issued every other cycle, because the single unit takes the second
antenna in the next cycle.

The tiles hold their gather outputs until their next result, and the
gather registers copy them unchanged. The sequencer relies on this to take
the pivots, eigenvalues, V rows, Y values and P values of one gather
operation over several cycles.

Operation streams
-----------------

Unused fields are zero. Cycles without an operation have ``bcast_valid``
low; the operand fields then keep their last value.

Gram sum
~~~~~~~~

The own Gram sum runs in 17 slots. Slot 0 carries antenna 0 in the upper
half alone and has ``idx`` = 15, so that every tile captures its own entry
of antenna 0. Slot s = 1 to 16 carries antenna s - 1 in the lower half and
antenna s in the upper half (zero in slot 16), with ``idx`` = 0. A slot has
m operations, ``sel`` = n, each carrying entries 2n and 2n + 1 of both
antennas. At ``MAC_UNITS`` = 1 a slot has L' operations of one entry each,
in bits 31:0 and 95:64.

The row feeder reads the two beats of a slot that an operation pair needs,
the lower antenna first, one read a cycle. A beat arrives four cycles
after its read. The first beat waits in a hold register; the first
operation takes the low half of the second beat as it arrives, and the
next operation takes the high half from a second hold register. The
feeder's operations leave six cycles after the pattern step that queues
them.

Upstream sum
~~~~~~~~~~~~

Each Gram data beat n becomes one UADD with ``idx`` = i = n / m and
``sel`` = j = 2 (n mod m), and ``gin_pop`` is given with it. The sum of
column j is on the gather output of tile T(j), and that of column j + 1 on
T(j + 1), where T is the home tile of a column:

   T(j) = j for j < m, and 8 + j - m otherwise.

The gather register takes both sums as one beat, which leaves on ``gout``.

Normalization
~~~~~~~~~~~~~

MAXC follows the last UADD, or the last GRAM at a single node, by 5
cycles. Its results are ORed over the
active tiles, which gives msb(M) without a comparison, and
s = 23 - msb(M), or 0 for M = 0, goes out with SHIFT. ``job_shift`` holds s
from then on.

Jacobi step
~~~~~~~~~~~

The tag register holds the column of every tile. It starts with t_k on
column k and b_k on column m + k and moves as the ring moves the columns
at TURN. READ carries the tags as row numbers: tile t_k reads row p of its
own column p, and tile b_k reads row p (the pivot A[p][q]) and row q of
its column q.

======  ========================================================================
Cycle   Operation or event (m = 8, from the READ decision)
======  ========================================================================
0       READ
6-13    pivot k taken from b_k (A[p][q], A[q][q]) and t_k (A[p][p]) into the
        gather register, one pair a cycle
7-14    pivots into the CORDIC unit
47-54   coefficients out, one pair a cycle, into the coefficient store; PAIRS
        with each odd pair, and with the last pair alone when m is odd
55-102  APPLY, row pairs k = 0 to 7 of 6 sub-steps each, with c and s of pair
        k from the store, p' and q' from the tags of t_k and b_k, and the rows
        of row pair k + 1 as look-ahead
108     TURN, 6 cycles after the last APPLY; ``data[0]`` is clear at L' = 2
109     READ of the next step
======  ========================================================================

The step takes 109 cycles, of which 47 are the CORDIC burst. There are
L' - 1 steps in each of six sweeps.

Eigenvalues, V and D
~~~~~~~~~~~~~~~~~~~~

After the last TURN the columns are home, and one more READ of the same
kind shows A[k][k] in field 0 of t_k and field 2 of b_k. The gather
register takes one eigenvalue a cycle into the divider, with ``in_zero`` set
at layer L and above. The 16 values of D return into the coefficient
store, which the sweeps no longer need.

RDV of row i shows V[i][tag] on every tile, and the gather register then
takes the ceil(L'/4) beats of the row in turn, each a lane from each of four
tiles. Each beat goes out on ``eout`` (with ``job_send``) and, in the next
cycle, back into the tiles by VLOAD, which puts row i into the Gram
registers of tile i. RDV of the next row goes out with the first beat of a
row, so that a row takes seven cycles. The D beats follow from the store,
each on ``eout`` and by DLOAD.

A return job loads the same beats from ``ein`` instead, one VLOAD or DLOAD
for each beat popped.

Y and P stages
~~~~~~~~~~~~~~

For antenna pair a = 2n, YACC takes H[a][idx] and H[a+1][idx] for
idx = 0 to L' - 1, with ``sel[0]`` set on the last. RDY follows 10 cycles
after the last YACC, when Y is formed, and the gather register then takes
the Y values of tile T(k) for k = 0 to L' - 1, one a cycle, each going out
as PACC(k) in the next cycle. The next pair's YACC operations start right
after the last PACC. RDY of the P values goes into a hole that the feeder
leaves after the first four of them, 5 cycles after the last PACC, when P
is formed. At L' of 4 or less the YACC operations start after that RDY
instead, so that RDY never comes after the YACC that forms Y.

=====  ======================================================================
Cycle  Operation (L' = 16, from the last PACC of the previous pair)
=====  ======================================================================
1-4    YACC 0-3
5      RDY of the previous pair's P values
6-17   YACC 4-15
27     RDY of the Y values
33-48  Y values of tiles T(0) to T(15) into the gather register
34-49  PACC 0-15
=====  ======================================================================

Each P value pair gives eight precoder beats. Beat b of antenna a takes
field 0 of tiles T(4b) to T(4b + 3) in one capture. Beat b of antenna a + 1
takes field 2 of the same tiles in two captures of two lanes each, and the
precoder register joins the halves. Lanes of layer L and above select no
tile and are zero.

Gather lanes
------------

The gather register has four 32-bit lanes. Each lane selects one field of
one tile, and each lane can reach only the fields it needs:

=====  ==========  =============================================================
Lane   Fields      Uses
=====  ==========  =============================================================
0      0, 2        UADD T(j).re, pivot re, Y[a].re, V and P(a) lane 0, P(a+1)
                   first value of a half beat, eigenvalue of t_k, MAXC (OR of
                   every active tile)
1      0, 1        UADD T(j).im, pivot im, Y[a].im, V and P(a) lane 1
2      0, 2        UADD T(j+1).re, A[q][q], Y[a+1].re, V and P(a) lane 2,
                   P(a+1) second value, eigenvalue of b_k
3      0, 1, 3     UADD T(j+1).im, A[p][p], Y[a+1].im, V and P(a) lane 3
=====  ==========  =============================================================

The lane selection is registered as a tile number, a field and an enable per
lane, loaded when a capture sequence starts and at every capture. D beats
take the coefficient store in place of the tiles.

Flow control
------------

Only the upstream sum, the V and D beats, the Y and P stages and the
return loads depend on the streams. Everything else runs at fixed times.

========  ==================================================================
Stream    Handling
========  ==================================================================
``gin``   a UADD goes out only with ``gin_valid``
``gout``  a beat that ``gout`` does not take in the cycle after its
          capture moves from the gather register into a two-entry queue,
          which ``gout`` empties first. A tile pair gets the next UADD m
          beats later, and that sum overwrites the previous one on its way
          to the lane selection. A UADD is therefore issued only while the
          sums not yet passed to ``gout``, less any passed in the same
          cycle, are at most m + 2, because the gather register and the
          queue can then hold every sum that must be captured before the
          UADD's own sum arrives, even if ``gout_ready`` stays low from
          then on. The round trip from a UADD to its pass to ``gout`` is 11
          cycles, so without stalls the upstream sum runs at m + 3 beats in
          11 cycles, which is a beat every cycle at L' = 16
``ein``   a VLOAD or DLOAD goes out only with ``ein_valid``
``eout``  the gather register holds a V or D beat until ``eout_ready``; its
          VLOAD or DLOAD has gone out already. When a stall lets the next
          row's RDV result arrive before a row is complete, the sequencer
          repeats the RDV of the unfinished row and goes on from the beat it
          holds
``pout``  the precoder register holds a beat until ``pout_ready``, and the
          gather register holds the next P value. RDY of the next Y values
          waits until every P value of the pair is taken, so the tiles never
          overwrite one early
========  ==================================================================

The CORDIC unit, the divider and the channel-row buffer never stall.

Aborts
------

``job_abort`` stops every operation and pop in the cycle it arrives. The
next cycle clears the valid outputs, the capture state and the row feeder,
and ``job_ready`` rises within 16 cycles of the abort, without
``job_done``.
The wait lets a tile finish a SHIFT walk or an APPLY drain, so that the next
CONFIG finds every tile quiet and sets it up whole. Results of the CORDIC
unit or divider that arrive after an abort are ignored, because a new job
reaches its first step or eigenvalues only after its Gram sum.

Clock gates
-----------

The operand fields of the broadcast register, the gather register and its
lane selection, the two entries of the Gram beat queue, the hold registers
of the row feeder, the precoder register, the tag register and each
half-entry of the coefficient store load through their own clock gates.
They hold about 1,460 of the 1,764 flip-flops of the sequencer outside the
CORDIC unit and the divider, as counted in the synthesized top. The gates
take ``scan_en`` on their test enable.

Synthesis
---------

A synthesis of the sequencer at the slow corner, with the CORDIC unit and
the divider left out and 250 ps of delay on every port, gives the figures
below. They have no layout, so they are estimates.

==================  ======  ==========
Part                Cells   Flip-flops
==================  ======  ==========
``epc_seq_gather``  2,651   158
``epc_seq_bcast``   555     141
``epc_seq_rows``    844     299
``epc_seq_coef``    891     496
``epc_seq_tags``    241     64
control and rest    2,214   323
total               7,396   1,481
==================  ======  ==========

The estimate of the synthesis meets 1017.25 ps with 11 ps to spare. The
latest paths run from the row feeder's operands into the broadcast
register and from the capture state into the lane selection of the next
capture. Most cells of the gather are the lane multiplexers, 16 tiles by 9
fields of 32 bits.

Verification
------------

The unit test in ``tests/unit/sequencer`` writes vectors from the reference
model, runs the jobs of every node role through the sequencer with sixteen
tiles and their gather registers, the CORDIC unit and the divider in
Verilator, and compares every beat on ``gout``, ``eout`` and ``pout`` and
the shift with the model:

.. code-block:: sh

   tests/unit/sequencer/run.sh              # L = 16, 7 and 2
   tests/unit/sequencer/run.sh 16 1         # other layer counts
   MAC_UNITS=1 tests/unit/sequencer/run.sh
   TILES=model tests/unit/sequencer/run.sh  # behavioural tiles
   OUT=build/mine tests/unit/sequencer/run.sh  # another build folder

Each run takes a chain of head, middle and tail and a single node at every
layer count given, and the single-node cases of ``tests/cases`` but the
layer mismatch, which the controller handles. It runs them once with every
stream ready and once with 30% random gaps on every stream, and aborts
four tail jobs at different phases, checking the return to idle within 16
cycles. ``TILES=model`` replaces the tiles by a behavioural model of the
tile operations that also checks the operation stream: the rows and
coefficients of APPLY against the tiles' columns and PAIRS, the
look-ahead field, and the idle cycles after SHIFT.
