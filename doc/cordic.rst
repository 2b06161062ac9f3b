CORDIC unit and divider
=======================

The CORDIC unit ``epc_cordic`` turns the pivots of one Jacobi step into the
rotation coefficients c and s, and the divider ``epc_divider`` forms the
regularized inverse eigenvalues D. The sequencer instantiates both. They
take one operand a cycle and follow the arithmetic of the specification
(sections "Rotation of one pair" and "Divider") bit for bit.
Every valid flag has a synchronous reset. The other registers have no reset
and load only with a valid operand, so synthesis can gate their clocks.

CORDIC unit
-----------

=================  ====  ==================================================
Port               Dir   Use
=================  ====  ==================================================
``clk``            in    core clock
``rst_n``          in    synchronous reset, active low
``in_valid``       in    a pivot is offered
``in_pair[2:0]``   in    pair number, returned with the result
``in_offdiag``     in    b = A[p][q], ``{im, re}``, Q9.23 each
``in_diag_p``      in    A[p][p].re, Q9.23
``in_diag_q``      in    A[q][q].re, Q9.23
``out_valid``      out   a result is on the outputs for this cycle
``out_pair[2:0]``  out   pair number of the result
``out_c[19:0]``    out   c, Q2.18
``out_s[39:0]``    out   s, ``{im, re}``, Q2.18 each
=================  ====  ==================================================

The inputs feed logic directly and should come from registers, because the
first stage uses most of the period.

Pipeline and passes
~~~~~~~~~~~~~~~~~~~

The unit has one pipeline of eight stages, each of which performs two
iterations, and an entry register in front of it. Every pivot passes
through the pipeline four times, and each pass takes the direction of its
iterations from its own source:

====  ========  ======================  ===============  ===================
Pass  Name      Start                   Direction        Result
====  ========  ======================  ===============  ===================
1     phase     b scaled by 2^k1,       sign of y        Mag and the 16
                negated when its real                    directions
                part is negative
2     angle     (abs(d), 2 abs(b))      sign of y        z, twice the
                scaled by 2^k2, z = 0                    rotation angle
3     rotation  (KINV, 0), z = theta    sign of z        c and sn
4     replay    (KINV, 0)               directions of    P and Q, which
                                        pass 1           give e^(-j phi)
====  ========  ======================  ===============  ===================

The replay reuses the pipeline rather than a datapath of its own. Two more
lanes of rotators would cost about 2,500 cells, and with the fourth pass
the last of eight pivots still leaves 47 cycles after the first arrives.
KINV is 159188, which is round(2^18 / K) with 2^18 / K = 159187.71.

For a pivot that arrives in cycle 0, the work is spread as follows:

=======  ===========  =====================================================
Cycle    Stage        Work
=======  ===========  =====================================================
0        input        abs(b) and the msb of its larger part, abs(d) and
                      the sign of d
1        scale        pass 1 start with k1 and its rounding, 18 leading bits
                      and the exponent msb(abs(d)) + k1 of the distance
2-9      stages 1-8   pass 1
10       gain         m = rne(Mag * KINV, 18)
11       scale        k2 and the start of pass 2
12-19    stages 1-8   pass 2
20       angle        theta = rne(z, 1), negated when d < 0
21-28    stages 1-8   pass 3
29       replay       c and sn move to the angle and cargo lanes, and sn
                      is negated when pass 1 negated the pivot
30-37    stages 1-8   pass 4
38       product      sn * P and sn * (~Q + 1), each as two half-width
                      products
39       result       rounding of s, and c = 2^18, s = 0 for a zero pivot
40       (output)     ``out_valid`` is high
=======  ===========  =====================================================

A zero pivot runs through all passes like any other, so the latency stays
40 cycles, and its result is replaced at the end.

Bursts
~~~~~~

The entry register is loaded in cycles 1, 11, 20 and 29 after a pivot
arrives. A burst of up to eight pivots in consecutive cycles therefore
never loads it twice in one cycle, and the results leave in the order the
pivots arrived, also in eight consecutive cycles. The last of eight leaves
47 cycles after the first arrives. Two pivots in flight whose arrival
cycles differ by 9, 10, 18, 19 or 28 would meet at the entry register, so
you must keep the pivots of a burst within eight cycles and start the next
burst only after the last result of the previous one has left.

Lanes
~~~~~

Each stage register holds the lanes below. The angle lane and the cargo
lane carry data for later passes while their pass does not rotate them,
which saves a lane of 20 bits in every stage.

==============  =====  ===================================================
Lane            Bits   Use
==============  =====  ===================================================
x, y            20+20  rotated in every pass
z               20     leading bits of abs(d) in pass 1, the angle in
                       passes 2 and 3, c in pass 4
cargo           20     exponent of abs(d) in pass 1, sn in pass 4
directions      16     bit i is the direction of iteration i of pass 1
pivot           6      sign of d, negation of pass 1, zero pivot, pair
pass            2      the pass number
==============  =====  ===================================================

Two results of the arithmetic keep the logic small. First, the scaled start of
pass 1 is rne(b * 2^16, msb) with msb = msb(max(abs(b.re), abs(b.im))),
one right shift for every k1, and the negation of pass 1 is taken into the
same shift because -rne(v, n) equals rne(~v, n) for n >= 1. Second, the
start of pass 2 needs only the 18 leading bits of abs(d), because
rne(v, n) depends only on the bits of v from n - 1 upward, and msb(2 m) is
always 16, 17 or 18.

Divider
-------

==================  ====  =================================================
Port                Dir   Use
==================  ====  =================================================
``clk``             in    core clock
``rst_n``           in    synchronous reset, active low
``in_valid``        in    an operand is offered
``in_layer[3:0]``   in    layer number, returned with the result
``in_zero``         in    the layer is at or above L, D = 0
``in_lambda``       in    normalized diagonal, Q9.23, signed
``in_shift[5:0]``   in    normalization shift s, signed
``in_sigma2``       in    Q9.23, unsigned, at least 1
``out_valid``       out   a result is on the outputs for this cycle
``out_layer[3:0]``  out   layer number of the result
``out_d[30:0]``     out   D, Q12.20, unsigned
==================  ====  =================================================

The divider takes one operand a cycle and returns each result 18 cycles
later, in order. The first cycle undoes the normalization as
rne(lambda * 2^8, s + 8) with a negative lambda taken as zero, so one right
shift covers every s from -8 to 31. Normalization never gives a shift
below -8, and such a shift gives l = 0. The second cycle adds sigma2 and
forms the 40-bit x.

The quotient is found by restoring division of 2^44 + x by 2x, which gives
floor((2^44 + x) / (2x)) directly. The first partial remainder is
floor((2^44 + x) / 2^31) = 2^13 + floor(x / 2^31). For quotient bits 30
down to 0, bit j is set when the remainder R is at least x, and the next
remainder is 2 (R - x) + x_j or 2 R + x_j. The remainder before bit j is
below both 2^(44 - j) and 2x, so it needs min(44 - j, 41) bits, and a
divisor at or above 2^(44 - j) cannot fit, which an OR of its high bits
shows. Fifteen stages find two bits each, and the output stage finds bit 0.
It also sets D = 2^31 - 1 when x <= 4096, where the quotient no longer fits
in 31 bits, and D = 0 when ``in_zero`` is set.

Verification
------------

The unit test in ``tests/unit/cordic`` has its own reference of both
units, written from the specification in Tcl. It generates the vectors into
``build/unit_cordic`` and runs a testbench for each unit in Icarus Verilog:

.. code-block:: sh

   make -C tests/unit/cordic               # 20,000 random operands each
   make -C tests/unit/cordic COUNT=100000 SEED=7

The reference stops on any CORDIC register outside 20 bits. The CORDIC
testbench sends bursts of one to eight pivots, every fourth of them full,
checks every result and pair number, the fixed latency, the span of every
burst of eight against 47 cycles, and that no two passes load the entry
register in one cycle. The divider testbench sends one operand a cycle
with random gaps. Both drive unknown values on idle inputs, check that
``out_valid`` is low from the second cycle of a reset, reset the unit
while operands are in flight and while results leave, and send an operand
in the first cycle after each reset.

=================================  ===========  =========================
Test                               Checked      Result
=================================  ===========  =========================
rotations, random and directed     20,036       all equal, latency 40,
                                                burst of eight 47 cycles
reciprocals, random and directed   20,041       all equal, latency 18
=================================  ===========  =========================

The directed pivots include the cases of the design review (finding R2).
The residual is the off-diagonal of J^H A J for the 2x2 matrix, computed in
floating point from c and s:

==========================================  =======  ===================  ====================
Case                                        c        s (re, im)           Residual
==========================================  =======  ===================  ====================
pivot (400000, 300000), A[p][p] = A[q][q]   185363   (148291, 111221)     (-1.9e-7, -1.0e-6)
A = [[0, 0.5], [0.5, 1]]                    242186   (100330, -2)         (-6.6e-5, 1.0e-5)
A[q][q] = 0 < A[p][p] = 1, b = 0.1          260871   (-25839, 0)          (-3.0e-5, 0)
the same with b = 0.1j                      260871   (1, -25838)          (3.9e-6, -2.6e-5)
zero pivot                                  262144   (0, 0)               (0, 0)
==========================================  =======  ===================  ====================

A pivot near zero with a large diagonal distance still gets abs(s) of a
few LSB, because pass 3 leaves up to atan(2^-15) of its angle. The
residual is then about abs(d) * 2^-16 (7.8e-3 for b = 1 LSB and
abs(d) = 512), larger than the pivot.

Synthesis
---------

A quick synthesis at the slow corner (SS, 0.63 V, 100 C, regular-Vt cells)
with registered inputs, clock gates inferred from the load enables and the
period of 1017.25 ps gives the figures below. They have no layout, so they
are estimates. The slack is from static timing analysis with ideal wires.

=============  ======  ==========  ===========  ==============================
Unit           Cells   Flip-flops  Clock gates  Worst stage
=============  ======  ==========  ===========  ==============================
epc_cordic     11,558  1,304       189          product, +65 ps
epc_divider    8,929   1,521       222          bits 6 and 5, +73 ps
=============  ======  ==========  ===========  ==============================

Most cells of the CORDIC unit are the six 20-bit adders in each of the
eight stages, and the two products take about 2,300. In the divider the
registers and their clock gates take about 3,600 cells, because the 40-bit
x is held in sixteen of the eighteen pipeline registers.
