Tile
====

The tile ``epc_tile`` holds one column of the Gram matrix, one column of
the eigenvector matrix V, its column tag, its inverse eigenvalue D and a
holding register for Y or P. It runs every operation of the broadcast bus
in lockstep with the other fifteen tiles, on ``MAC_UNITS`` complex MAC
units (two in the plan, one also works). Any other value of ``MAC_UNITS``
stops elaboration, because the tile then instantiates a module that does
not exist (``epc_tile_mac_units_must_be_1_or_2``).

Every input is captured in a register at the tile's edge and every output
comes from a register, so tile-to-tile and tile-to-strip paths run from
flop to flop. The top connects ``pair_out`` of t_k to ``pair_in`` of b_k
and back, and ``ring_out`` to ``ring_in`` through its turn selection, with
wires only. The timing below relies on that.

Ports
-----

============================  =====  ===================================================
Port                          Dir    Use
============================  =====  ===================================================
``clk``                       in     core clock
``rst_n``                     in     synchronized core reset, active low
``tile_index[3:0]``           in     tied at the top, t_k = k and b_k = 8 + k
``bcast_valid``               in     an operation is on the bus
``bcast_op[3:0]``             in     operation code
``bcast_idx[3:0]``            in     row, beat or pair index
``bcast_sel[3:0]``            in     column or sub-step select
``bcast_data[127:0]``         in     operands
``gather_valid``              out    ``gather_data`` holds a result for one cycle
``gather_data[127:0]``        out    result
``ring_in_valid``             in     a final row from the previous tile
``ring_in_idx[3:0]``          in     its row index
``ring_in_tag[3:0]``          in     the tag of the column it belongs to
``ring_in_data[95:0]``        in     ``{V entry, G entry}``
``ring_out_valid``            out    a final row of this tile's column
``ring_out_idx[3:0]``         out    its row index
``ring_out_tag[3:0]``         out    this tile's tag
``ring_out_data[95:0]``       out    ``{V entry, G entry}``
``pair_in_valid``             in     an entry from the facing tile
``pair_in_idx[3:0]``          in     its row index, not used
``pair_in_data[95:0]``        in     ``{V entry, G entry}`` before rotation
``pair_out_valid``            out    an entry for the facing tile
``pair_out_idx[3:0]``         out    its row index
``pair_out_data[95:0]``       out    ``{V entry, G entry}`` before rotation
``scan_en``                   in     scan shift enable, the test enable of every clock gate
``scan_in[11:0]``             in     scan chain inputs
``scan_out[11:0]``            out    scan chain outputs, tied low until scan insertion
============================  =====  ===================================================

The partner's rows arrive in a fixed order that the tile knows from its own
schedule, so ``pair_in_idx`` is left unread.

Structure
---------

The column sits in flops. Each of the 16 G entries (64 bits) and 16 V
entries (32 bits) has a clock gate of its own, and so have the tag, D and
the two halves of the Y holding register. Two read ports serve the column.
Port A reads one row ``{V, G}`` for partner sends, the MAXC and SHIFT
walks, RDV, YACC, PACC and the low row of READ. Port B reads the high row
of READ. Each MAC unit has its own read port for the entries it updates in
GRAM and UADD (even entries for unit 0 and odd ones for unit 1).

=========================  ======  ==================================================
Group                      Flops   Use
=========================  ======  ==================================================
G column                   1,024   16 entries, ``{im, re}`` Q9.23
V column                   512     16 entries, ``{im, re}`` Q1.15
each MAC unit              1,030   operands and Booth digits, carry-save products,
                                   rounded products, two accumulator slots
port registers             693     broadcast, ring and partner inputs, gather, ring
                                   and partner outputs
APPLY buffers              774     own rows, partner V entries, column-rotated G
                                   rows, finished V rows, coefficients, the ring
                                   word of a kept column
=========================  ======  ==================================================

MAC pipeline
------------

A MAC operation takes operand A (two 32-bit components), operand B (two
20-bit components, each with one bit below it for the recoder), the signs
of the four real products, the rounding shift n, the output format, an
addend and one of two accumulator slots. The unit forms
``sat(addend + cmul(A, B, n), 32)``, or the 16-bit format described below.

=====  =============================================================================
Cycle  Work
=====  =============================================================================
0      operand select and the radix-4 Booth digits of B, in the cycle the
       operation is in the tile's input register
1      the four 32 x 20 products, each compressed from ten partial-product rows
       and a row of negation bits to a carry-save pair
2      the two products of each component and a constant row merged to one
       carry-save pair, and bits 19 to 0 added
3      bits 52 to 20 added, the rounding point n selected and the product clamped
       to 33 bits
4      addend plus product, saturated to 32 bits (or to the 16-bit format), into
       the slot
5      the result can be an operand of the next operation
=====  =============================================================================

The Booth rows carry their sign bit inverted. The constant row adds the
correction for that, the rounding point ``2^(n-1)``, and for the 16-bit
format also ``2^(n+7)``. The clamp to 33 bits never changes the saturated
sum, because the addend has 32 bits. The 16-bit format gives
``sat(rne(sat(addend + p, 32), 8), 16)`` from the same adder: with
``2^(n+7)`` folded into the product, ``sat16`` of the sum shifted right by
8 equals that expression for every addend and product. The addend is zero
(the first term), the slot (a chained term) or the G entry that the unit's
own read port fetched in cycle 3 (GRAM and UADD).

=========  =====  ====================  ====================  =======================
Operation  n      A                     B                     Result
=========  =====  ====================  ====================  =======================
GRAM       7      H[a][i], conjugated   own H[a][tag]         G[i] plus the product
UADD       18     U                     (2^18, 0)             G[idx] plus U
YACC       7      H[a+u][idx]           V[idx]                t in slot 0
Y          10     (D, 0)                t20 from the slot     Y, 32 bits
PACC       15     Y[a+u][idx]           conj(G[idx])          P, 16-bit format on
                                                              the last term
APPLY      18     own, partner or       c, s, c' or s' with   x, finished G or V
                  column-rotated entry  their signs
=========  =====  ====================  ====================  =======================

The operand t20 of Y is recoded straight from the 32-bit t. The Booth
recoder takes bits 29 to 10 of t with bit 9 as the digit below, which
gives t rounded to nearest, ties up, at bit 10 ("Multiplication Algorithms
for Radix-2 RN-Codings and Two's Complement Numbers", section 3.2). Only
the saturation to 20 bits needs logic of its own: when t is out of range
the recoder gets the limit with a zero bit below.

Operations
----------

Cycle 0 below is the cycle in which the operation is on the tile's input
pins. A latency is the cycle in which the result is on ``gather_data`` with
``gather_valid``. A tile that is not active ignores every operation but
CONFIG.

=========  =======  ============================================================
Operation  Gather   Timing and rules
=========  =======  ============================================================
CONFIG     none     Takes effect at once. Position 2k (t_k) or 2k + 1 (b_k)
                    below L' makes the tile active, the tag is k for t_k and
                    k + L'/2 for b_k, and the tile keeps its column when its
                    index is 0 or L' = 2. G and Y are cleared, V is set to
                    0x7FFF at row tag for a tail and to zero elsewhere. D
                    keeps its value.
GRAM       none     One operation a cycle. The sum lands in G in cycle 5,
                    and an operation that reads the entry may come from
                    cycle 5 on. A GRAM or UADD on the same entry may come
                    from cycle 2 on, because the unit reads the entry in
                    cycle 3 and writes the sum in cycle 4.
UADD       6        One operation a cycle, on unit ``idx`` mod 2 (unit 0 at
                    ``MAC_UNITS`` = 1). Same rule for reads as GRAM.
READ       2        Port A reads the low row, port B the high row.
RDV        2        V[idx] in bits 31:0.
MAXC       19       The walk reads one entry a cycle for 16 cycles and skips
                    rows at and above L'. The magnitude is clamped to
                    2^31 - 1 and sits in bits 30:0. No other operation that
                    reads G or V, RDV included, may come in cycles 1 to 15.
SHIFT      none     The walk reads, scales and writes back one entry a cycle
                    for 16 cycles. The sequencer follows it with 15 NOPs.
PAIRS      none     Takes effect at once. The tile keeps pair
                    ``tile_index`` mod 8.
APPLY      none     See the micro-schedule below.
TURN       none     Commits the tag that arrived with the ring entries,
                    unless the tile keeps its column.
VLOAD      none     Takes effect at once.
DLOAD      none     Takes effect at once.
YACC       none     One operation a cycle, every other cycle at
                    ``MAC_UNITS`` = 1. Y is formed in cycle 5 after the
                    YACC with ``sel[0]`` set (cycles 5 and 6 at one unit),
                    so no GRAM, UADD, APPLY, YACC or PACC may be in those
                    cycles. RDY may follow from cycle 10 (11 at one unit).
PACC       none     One operation a cycle, every other cycle at one unit.
                    The last term forms P. RDY may follow from cycle 5 (6
                    at one unit).
RDY        2        The Y holding register.
=========  =======  ============================================================

Two results must not meet on ``gather_data``. The sequencer spaces
operations with different latencies accordingly, for example a READ four
cycles after a UADD.

VLOAD writes the V entry into G sign-extended: each 16-bit component
becomes a 32-bit component of the same integer value, with no shift.

Outputs
-------

Each output valid is high for exactly one cycle for each result, and is
low in every other cycle. Cycle 0 is again the cycle in which the
operation is on the pins.

==================  ==============================================================
Output              Cycle and content
==================  ==============================================================
``gather_*``        the latency of the operation table. Bits that the result does
                    not fill are zero: 127:64 for UADD, 127:32 for RDV, 127:31
                    for MAXC, and 63:32 and 127:96 for RDY after PACC
``pair_out_*``      cycle 2 of the APPLY that sends the row. ``idx`` is the row,
                    ``data`` its ``{V, G}`` entry as it stood before the step
``ring_out_*``      cycle 6 of the APPLY that carries the row's last term. ``idx``
                    is the row, ``tag`` the tag that the tile holds until TURN, and
                    ``data`` the row's ``{V, G}`` entry after the step
==================  ==============================================================

At L' = 2 the window of the row rotation starts in the cycle after the last
APPLY, and its sub-step k counts as an APPLY in cycle k + 1 after it, so
rows p' and q' leave in cycles 9 and 10. At ``MAC_UNITS`` = 1, row q'
leaves in cycle 6 and row p' in cycle 10 after the last APPLY. A tile that
keeps its column sends its final rows on ``ring_out`` like any other.

While its valid is low, each data output (``gather_data``,
``ring_out_idx``, ``ring_out_tag``, ``ring_out_data``, ``pair_out_idx``
and ``pair_out_data``) holds the value of its last result, also through a
reset but for the case described under Clock gating and reset. Until its
first result after power-up it is undefined.

GRAM at ``MAC_UNITS`` = 2 takes 8 operations an antenna: operation n
(``sel`` = n) carries ``H[a][2n]`` and ``H[a][2n+1]`` in bits 63:0 and the
same entries of antenna a + 1 in bits 127:64. The fill before antenna 0 is
the same 8 operations with ``idx`` = 15, whose lower half is not added. At
one unit an antenna takes 16 operations with ``H[a][n]`` in bits 31:0 and
``H[a+1][n]`` in bits 95:64. The operand ``own`` switches to the captured
entry of the next antenna at every ``sel`` = 0.

YACC and PACC give unit u antenna a + u. At one unit the operation runs on
the unit in two successive cycles, antenna a in slot 0 and antenna a + 1 in
slot 1, which is why the sequencer leaves a cycle free after each.

APPLY micro-schedule
--------------------

A row pair (p', q') costs 12 complex MAC operations: the column rotation
of G and of V for both rows (two terms each) and the row rotation of G for
both rows (two terms each). At ``MAC_UNITS`` = 2 the sequencer issues
sub-steps 0 to 5 for each row pair, and the 6m APPLY operations of a step
(m = L'/2) must follow one another without gaps, in order, each carrying
the row pair's full fields.

The work of a row pair is spread over three windows so that both units are
busy in every cycle and the row rotation finds its column-rotated entries
ready. The tile sends the rows of the next row pair to its partner from
the look-ahead field, rotates their G entries at once, rotates their V
entries in the next window and their rows in the one after. The first and
the last row pair differ from this pattern. In the tables, Gp and Gq are
the column rotation of G at rows p' and q', Vp and Vq that of V, and Np and
Nq the row rotation. Term 1 multiplies by c (or c'), term 2 by the partner
coefficient (``-conj(s)`` in a top tile, ``s`` in a bottom tile) or by
``-s'`` for Np and ``conj(s')`` for Nq. W is the current row pair.

=========  ==========  ===================  ===================
Sub-step   Send        Unit 0               Unit 1
=========  ==========  ===================  ===================
0                      Vp(W) term 1         Vq(W) term 1
1                      Vp(W) term 2         Np(W-1) term 1
2          p'(W+1)     Nq(W-1) term 1       Np(W-1) term 2
3          q'(W+1)     Nq(W-1) term 2       Gp(W+1) term 1
4                      Gq(W+1) term 1       Gp(W+1) term 2
5                      Gq(W+1) term 2       Vq(W) term 2
=========  ==========  ===================  ===================

The first row pair (W = 0) has no previous pair and sends its own rows
first:

=========  ==========  ===================  ===================
Sub-step   Send        Unit 0               Unit 1
=========  ==========  ===================  ===================
0          p'(0)       Vp(0) term 1         Gp(0) term 1
1          q'(0)       Gq(0) term 1         Vq(0) term 1
2          p'(1)       Vp(0) term 2         Gp(0) term 2
3          q'(1)       Gq(0) term 2         Gp(1) term 1
4                      Gq(1) term 1         Gp(1) term 2
5                      Gq(1) term 2         Vq(0) term 2
=========  ==========  ===================  ===================

The last row pair (W = m - 1, m > 1) has no next pair and rotates its own
rows instead, in sub-steps 3 to 5: unit 1 takes Np(W) terms 1 and 2 in
sub-steps 3 and 4, unit 0 takes Nq(W) terms 1 and 2 in sub-steps 4 and 5.
Unit 0 then finishes Nq(W) in the same cycle as unit 1 finishes Vq(W), and
the ring word takes both results straight from the adders. At m = 1 the
single row pair follows the first table, and the tile runs its row
rotation (Np(0) in sub-steps 1 and 2, Nq(0) in sub-steps 2 and 3) in a
window of its own after the last APPLY.

A row sent in sub-step k is on ``pair_out`` two cycles after the APPLY is
on the pins, and the partner's row is in the tile's input register one
cycle later, which is when term 2 of the column rotation reads it. The
tile holds what it needs between windows: its own two sent rows, the
partner's V entries of the next row pair, the column-rotated G entries of
row p' for two row pairs and of row q' for one, and the finished V entries
of row p' for two row pairs and of row q' for one.

At ``MAC_UNITS`` = 1 a row pair has 12 sub-steps on the single unit. The
tile sends q'(W) in sub-step 0 and p'(W+1) in sub-step 5 (p'(0) in
sub-step 1 of the first row pair):

=========  ==================  ================================
Sub-step   Operation           Instead, in the first or last
                               row pair
=========  ==================  ================================
0          Gq(W) term 1
1          Np(W-1) term 1      first: Gp(0) term 1
2          Gq(W) term 2
3          Np(W-1) term 2      first: Gp(0) term 2
4          Vp(W) term 1
5          Vp(W) term 2
6          Gp(W+1) term 1      last: Np(W) term 1
7          Gp(W+1) term 2      last: Nq(W) term 1
8          Nq(W) term 1        last: Np(W) term 2
9          Vq(W) term 1
10         Vq(W) term 2
11         Nq(W) term 2
=========  ==================  ================================

Each row leaves on ``ring_out`` as its last term finishes, one row a
cycle, with its V entry and the tile's tag. The receiving tile writes the
row into its own column the cycle after, always after it has sent that row
to its partner, so the shift costs no cycles of its own. A tile that keeps
its column writes the same word back into its own column instead and
ignores ``ring_in``.

``APPLY_DRAIN`` is 6: the sequencer may put TURN on the bus 6 cycles after
the last APPLY, and any operation after TURN sees the new column. In
those 6 cycles the last term of the last row passes the MAC pipeline, the
ring word goes out and the next tile writes it. At L' = 2 the row rotation
follows in a window of its own, and TURN may come 9 cycles after the last
APPLY.

A step of 8 row pairs at ``MAC_UNITS`` = 2 takes 48 APPLY cycles and 6 of
drain. At one unit it takes 96 and 6.

Clock gating and reset
----------------------

The tile's root clock gate takes its enable from two flops on ``clk``. One
opens the gate in the cycle after an operation or a link entry for an
active tile, or a CONFIG for any tile, is at the pins. The other keeps it
open while any work is in flight: an operation in the input register, a MAC
pipeline, a walk, the window after a single row pair, a pending Y, or an
output valid that still has to fall. The first is kept apart so that the
logic behind the input pins stays short. A tile that is not active therefore runs no clock but for
its input registers and a CONFIG, and an active tile without work runs
none either, for example while the CORDIC unit works between pivot gather
and PAIRS.

Under the root gate, every G and V entry, the tag, D, each half of the Y
register and every group of APPLY buffers has its own gate, enabled when
it is written. Each MAC unit gates the registers of each pipeline stage,
which load only in a cycle in which the stage takes in a valid operation,
its valid flags while it holds any operation, and each of its slots
separately. The input and output port
registers are gated straight from ``clk``, enabled by their valid, so that
all port registers sit one gate from the clock tree. Only the reset
register and the two root enable flops run on ``clk`` itself.

``rst_n`` is registered once and the registered reset is ORed into every
clock gate enable, so the gated registers see it. The tile needs two of the
specification's four cycles of reset: the input valids and the root enable
follow the pin in the first, and everything else follows the registered
reset in the second. The input valids take the reset from the pin, so that
an operation in the first cycle after ``rst_n`` rises is kept. Every valid
flag has a synchronous reset and the data registers have none.

An output valid can still rise in the first two cycles with ``rst_n`` low,
and is low from the third until an operation after the reset asks for a
result, so work whose result is due later than that gives none. A result
due in the third cycle still loads its data output, with the valid low. The reset
makes the tile inactive, so the first operation after it that has any
effect is a CONFIG. Because the reset opens every clock gate, the column,
the tag, D and the other data registers load whatever their inputs hold
while it lasts. CONFIG sets up the column, the tag and Y again, and D
needs a DLOAD. The output data registers are the exception and hold, as
described under Outputs.

Readings of the specification
-----------------------------

=======================================  ============================================
Point                                    Reading in the tile
=======================================  ============================================
fill before antenna 0 in GRAM            the 8 (or 16) operations of one antenna,
                                         ``sel`` = 0 to 7, with ``idx`` = 15
GRAM entries at ``MAC_UNITS`` = 1        bits 31:0 and 95:64
unit entry of V                          0x7FFF, because 1.0 is not representable
MAXC of a component at -2^31             clamped to 2^31 - 1, the 31-bit field
SHIFT                                    16 cycles, the sequencer's 15 NOPs suffice
Y forming                                a fixed cycle, 5 after the last YACC, which
                                         the sequencer keeps free of MAC operations
APPLY fields                             equal in all sub-steps of a row pair
TURN ``data[0]``                         not needed: only L' = 2 clears it, and then
                                         every tile keeps its column
``APPLY_DRAIN`` at L' = 2                9 cycles, because the single row pair has no
                                         later window to hide its row rotation in
CONFIG and D                             D keeps its value
=======================================  ============================================

Unit test
---------

``make -C tests/unit/tile`` builds the testbench with Verilator for
``MAC_UNITS`` = 2 and for ``MAC_UNITS`` = 1 and runs both, in about half a
minute; CI runs it this way. The targets ``two`` and ``one`` run a single
configuration, and ``simulator`` runs the bench four-state in the
simulator that ``tools/`` names. ``SEED=n`` changes the random data. Two facing tiles share the broadcast bus, with
their partner links crossed and each ring output looped to the other, and
a bit-exact model in the testbench predicts every gather result. The runs
cover GRAM with its fill, UADD with and without saturation, MAXC including
the clamp and the rows at and above L', SHIFT both ways, PAIRS and APPLY
at L' = 16, 8, 6, 4 and 2 with TURN exactly at the drain and the last row
pair read first, a kept column at t0, VLOAD, DLOAD, YACC, PACC and RDY
with and without saturation, tiles that are not active, a reset in
mid-step, and the recoding of t20 against its definition. A run prints
PASS at its end.

The tile's sign-off testbench, ``tb/epc_tile_tb.sv``, holds one tile and
checks every output in every cycle. ``doc/verification.rst`` describes it
in the section Tile testbench.
