Parakeet-EPC specification
==========================

Parakeet-EPC is one node of a massive-MIMO eigen-precoder. Four to eight
radio chips of 16 antennas each are chained by point-to-point links. For
every subband a node adds the Gram matrix of its own antennas to the
partial sum from upstream and passes the sum on. The tail node
eigendecomposes the total by cyclic complex two-sided Jacobi, forms the
regularized inverse eigenvalues and returns both upstream. Every node then
forms the precoder rows of its own antennas from its stored channel rows.

The node is hardened on ASAP7 at 983.04 MHz as sixteen instances of one
tile (``epc_tile``) and a top level (``epc_top``). This document is the
reference for the RTL, the reference model in ``model/`` and the
testbench. Ports, registers and link messages are given in
``doc/interface.rst``.

Names
-----

========================  ====================================================
Item                      Name
========================  ====================================================
levels                    ``epc_tile`` (16 instances), ``epc_top``
core clock                ``clk``, 983.04 MHz, period 1017.25 ps
fabric clock              ``hclk``, 250 MHz, asynchronous to ``clk``
resets                    ``rst_n`` (core), ``hresetn`` (fabric), active low
modes                     ``func``, and ``shift`` with both clocks at 100 MHz
sizing parameter          ``MAC_UNITS``, complex MAC units per tile, planned 2
========================  ====================================================

Tiles are named by row and column. The top row ``t0`` to ``t7`` has tile
indices 0 to 7, the bottom row ``b0`` to ``b7`` has indices 8 to 15, and
``t_k`` faces ``b_k`` across the strip.

Number formats
--------------

All values are two's complement integers. A format Qm.n has m integer bits
including the sign and n fractional bits.

===================================  ==============  ==========================
Quantity                             Format          Width
===================================  ==============  ==========================
channel entry, eigenvector entry     Q1.15 per part  16 + 16
precoder output                      Q1.15 per part  16 + 16, saturating
Gram component, MAC accumulator      Q9.23           32, saturating
rotation coefficients c, s           Q2.18           20
CORDIC datapath                      integer         20
CORDIC angle                         2^19 = pi       20
regularization ``sigma2``            Q9.23           32, at least 1
inverse eigenvalue D                 Q12.20          31, unsigned, saturating
===================================  ==============  ==========================

A complex entry is packed as ``{im, re}``, the real part in the low half.

The following operators are used throughout.

``rne(x, n)``
   Rounds the integer x right by n bits to nearest, ties toward plus
   infinity: ``floor((x + 2^(n-1)) / 2^n)``. For n = 0 it is x.

``sat(x, w)``
   Clamps x to the range of a w-bit signed integer.

``scale(x, k)``
   ``x * 2^k`` for k >= 0, and ``rne(x, -k)`` for k < 0.

``msb(x)``
   ``floor(log2(x))`` for x > 0.

``cmul(a, b, n)``
   The complex product of a and b, each component formed exactly and then
   rounded once: ``re = rne(a.re*b.re - a.im*b.im, n)``,
   ``im = rne(a.re*b.im + a.im*b.re, n)``.

``mac(acc, a, b, n)``
   ``sat(acc + cmul(a, b, n), 32)`` per component. The rounded product is
   not clamped before the addition.

A radix-4 Booth multiplier can recode an operand that still carries its
lower bits as that operand rounded to nearest, ties toward plus infinity
("Multiplication Algorithms for Radix-2 RN-Codings and Two's Complement
Numbers", section 3.2). The MAC units use this for the ``t20`` operand of
the Y stage, so that ``rne`` below costs no adder there.

One subband
-----------

The layer count L (1 to 16) and the role come from registers and are
copied into shadows when a subband starts. The active width is
``L' = L + (L mod 2)``. Channel entries of layer L and above are forced to
zero as they are read from the channel-row buffer, so the node ignores
those lanes of ``chan_in``. An odd L therefore gets a zero pad column at
position L. Its eigenvector starts as ``e_L``, and its precoder outputs
are zero.

Gram matrix
~~~~~~~~~~~

For the node's own 16 antennas a, and i, j < L'::

   S[i][j] = sum over a = 0..15 of cmul(conj(H[a][i]), H[a][j], 7)

The sum is exact: each term is below 2 in magnitude and 16 terms cannot
reach the Q9.23 limit, so its order is free. The node's Gram matrix is::

   G[i][j] = sat(S[i][j] + U[i][j], 32)      per component

where U is the upstream partial sum, zero at the head. The own sum S is
formed first, while the upstream message may still be arriving, and U is
added entry by entry as its beats arrive. A non-tail node passes G on at
once, entry by entry (cut-through).

Normalization
~~~~~~~~~~~~~

At the tail, M is the largest component magnitude of G over i, j < L',
with a component of -2^31 counted as 2^31 - 1. The
shift is ``s = 23 - msb(M)``, or 0 when M = 0, so that the largest
component lies in [1, 2) afterwards and the diagonal has seven bits of
headroom. Every entry becomes ``scale(G, s)`` per component. The shift is
kept for the divider.

Jacobi sweeps
~~~~~~~~~~~~~

A matrix of width L' = 2m is decomposed in six sweeps of 2m - 1 steps. At
L' = 16, tile ``t_k`` starts with column k and ``b_k`` with column 8 + k.
At smaller widths only ``t0`` to ``t_(m-1)`` and ``b0`` to ``b_(m-1)`` are
active, ``t_k`` starts with column k and ``b_k`` with column m + k.

In each step the pairs are the facing tiles. For pair k, p is the column
tag in ``t_k`` and q the tag in ``b_k``. After the step the columns move
one tile along the ring ``t1 -> t2 -> ... -> t_(m-1) -> b_(m-1) -> ... ->
b0 -> t1``, and ``t0`` keeps its column. So the columns are home again
after each sweep. At L' = 16 the turn ``t7 -> b7`` and the wrap
``b0 -> t1`` run through the strip. At L' < 16 the turn from
``t_(m-1)`` to ``b_(m-1)`` uses the partner's ring output, selected in the
top. At L' = 2 the ring does not shift.

Rotation of one pair
~~~~~~~~~~~~~~~~~~~~

Let ``b = A[p][q]`` (entry p of column q), ``a = A[p][p]``,
``e = A[q][q]`` and ``d = e - a``. All are Q9.23; d has 33 bits. The
CORDIC unit computes ``c`` and ``s`` as follows. ATAN[i] is
``round(atan(2^-i) * 2^19 / pi)`` and KINV is 159188, which is
``round(2^18 / K)`` with ``K = prod over i = 0..15 of sqrt(1 + 2^(-2i))``.

1. Zero pivot. If b = 0, then c = 2^18 and s = 0, and steps 2 to 6 are
   skipped.

2. Pass 1, vectoring on b. ``k1 = 16 - msb(max(|b.re|, |b.im|))``.
   ``X = scale(b.re, k1)``, ``Y = scale(b.im, k1)``. If X < 0, both are
   negated and the flag f is set. Then for i = 0 to 15, with
   ``u = (Y >= 0)``::

      if u: X, Y = X + (Y >>> i), Y - (X >>> i)
      else: X, Y = X - (Y >>> i), Y + (X >>> i)

   where ``>>>`` is an arithmetic shift (floor). The bits u_i are kept and
   the final X is Mag.

3. Phase replay. The same 16 micro-rotations, with the kept u_i, are
   applied to ``(P, Q) = (KINV, 0)``; if f is set, both are negated at the
   end. The result is ``e^(-j phi)`` in Q2.18, where phi is the phase of b.

4. Inter-pass stage. ``m = rne(Mag * KINV, 18)`` and ``B2 = 2m``, which is
   2|b| at the scale 2^k1. ``D1 = |d|``. With
   ``E = max(D1 * 2^k1, B2)`` (computed exactly), ``k2 = 16 - msb(E)``.
   Pass 2 starts from ``X = scale(D1, k1 + k2)``, ``Y = scale(B2, k2)``.

5. Pass 2, vectoring with angle. As pass 1 from that start, with no
   negation (both are non-negative), and ``z`` starting at 0 and taking
   ``z += ATAN[i]`` if u else ``z -= ATAN[i]``. The final z is twice the
   rotation angle in [0, pi/2]. ``h = rne(z, 1)``, and ``theta = h`` if
   d >= 0, else ``-h``.

6. Pass 3, rotation. From ``(X, Y, z) = (KINV, 0, theta)``, for i = 0 to
   15, with ``v = (z >= 0)``::

      if v: X, Y, z = X - (Y >>> i), Y + (X >>> i), z - ATAN[i]
      else: X, Y, z = X + (Y >>> i), Y - (X >>> i), z + ATAN[i]

   ``c = X`` and ``sn = Y``, both Q2.18.

7. Coefficient. With ``(P, Q)`` from step 3,
   ``s.re = rne(sn * P, 18)`` and ``s.im = rne(-(sn * Q), 18)``, so that
   ``s = sin(theta) e^(j phi)``.

Every CORDIC register is 20 bits and the steps above never exceed that
range. The rotation of the pair is ``J = [[c, s], [-conj(s), c]]`` in the
(p, q) plane.

Apply
~~~~~

The eight pairs of one step are applied together, ``A <- J^H A J`` and
``V <- V J``. Every tile applies them to its own column, in this order.

Column rotation, with ``own`` the tile's entry and ``oth`` the partner's
entry of the same row, both taken before this step::

   top tile (column p):    x = mac(mac(0, own, c, 18), oth, -conj(s), 18)
   bottom tile (column q): x = mac(mac(0, own, c, 18), oth, s, 18)

Row rotation, for each pair (p', q') with parameters (c', s'), on the
column-rotated entries of rows p' and q'::

   new[p'] = mac(mac(0, x[p'], c', 18), x[q'], -s', 18)
   new[q'] = mac(mac(0, x[q'], c', 18), x[p'], conj(s'), 18)

The c term is always taken first. The eigenvector column takes the column
rotation only. An eigenvector entry enters the MAC as ``v * 2^8`` (Q9.23)
and leaves as ``sat(rne(x, 8), 16)`` per component. V starts as the
identity at the tail (and ``e_L`` in the pad column), with the 1 stored as
0x7FFF because Q1.15 cannot hold 1.

Divider
~~~~~~~

After the sweeps, ``lambda[k] = A[k][k].re`` in Q9.23, with the
normalization undone: ``l = scale(lambda, -s)`` held in 40 bits, clamped
at zero. With ``x = l + sigma2``::

   D[k] = min(floor((2^44 + x) / (2 x)), 2^31 - 1)

which is ``2^43 / x`` rounded to nearest, ties up, in Q12.20. A layer at
or above L gets D = 0.

Precoder
~~~~~~~~

The precoder is the regularized inverse ``P = H V D V^H``. For each own
antenna a and layer k < L'::

   t[a][k] = sum over m of cmul(H[a][m], V[m][k], 7)          exact
   Y[a][k] = sat(cmul(t20, D[k], 10), 32)
   t20     = sat(rne(t[a][k], 10), 20)                          Q7.13

and for each layer i < L::

   acc = 0, then for k = 0 .. L'-1:  acc = mac(acc, Y[a][k], conj(V[i][k]), 15)
   P[a][i] = sat(rne(acc, 8), 16)                               Q1.15

D[k] enters ``cmul`` as a real value (D, 0). Output entries of layer L and
above are zero.

Partitioning
------------

Tile
~~~~

The tile holds one column of the Gram matrix (16 complex entries of 2 x 32
bits), one column of V (16 entries of 2 x 16 bits), its column tag, D[k]
and a Y holding register, in flops behind per-entry clock gates. Its
``MAC_UNITS`` complex MAC units each contain four real radix-4 Booth
multipliers of 32 x 20 bits and a 32-bit saturating accumulate that
closes in one cycle. All tiles execute the same operation stream in
lockstep from the broadcast bus. Every tile port is registered inside the
tile at its boundary.

The tile's root clock gate is enabled by ``active`` (position below L',
set by the CONFIG operation) and by a tile phase, held in a flop on the
ungated clock. The synchronized core reset is ORed into every clock-gate
enable, beside ``scan_en``, and lasts at least 4 clock cycles, so gated
registers are reset too. The position of ``t_k`` is 2k and of ``b_k`` is
2k + 1, so the active tiles at width L' = 2m are exactly
``t0`` to ``t_(m-1)`` and ``b0`` to ``b_(m-1)``.

Tile ports
~~~~~~~~~~

============================  =====  ========================================
Port                          Dir    Use
============================  =====  ========================================
``clk``                       in     core clock
``rst_n``                     in     synchronized core reset, active low
``tile_index[3:0]``           in     tied at the top
``bcast_valid``               in     an operation is on the bus
``bcast_op[3:0]``             in     operation code
``bcast_idx[3:0]``            in     row, beat or pair index
``bcast_sel[3:0]``            in     column or sub-step select
``bcast_data[127:0]``         in     operands
``gather_valid``              out    ``gather_data`` holds a result
``gather_data[127:0]``        out    results to the strip
``ring_in_valid``             in     a final row from the previous tile
``ring_in_idx[3:0]``          in     its row index
``ring_in_tag[3:0]``          in     the column tag that travels with it
``ring_in_data[95:0]``        in     ``{V entry, G entry}``
``ring_out_*``                out    the same, to the next tile
``pair_in_valid``             in     an entry from the facing tile
``pair_in_idx[3:0]``          in     its row index
``pair_in_data[95:0]``        in     ``{V entry, G entry}``, before rotation
``pair_out_*``                out    the same, to the facing tile
``scan_en``                   in     scan shift enable
``scan_in[11:0]``             in     scan chain inputs
``scan_out[11:0]``            out    scan chain outputs
============================  =====  ========================================

Tile operations
~~~~~~~~~~~~~~~

The sequencer in the strip issues at most one operation a cycle. An
operation reaches every tile in the same cycle, two clocks after the
sequencer's register. A tile that is not active ignores every operation
but CONFIG. Unused fields are zero.

=====  ==========  =============================================================
Code   Name        Effect in every active tile
=====  ==========  =============================================================
0      NOP         none
1      CONFIG      ``data[4:0]`` = L', ``data[5]`` = tail. Sets ``active``,
                   the column tag and the phase. Clears G and Y. Sets V to
                   ``e_tag`` at the tail and to zero elsewhere.
2      GRAM        Own Gram sum, one antenna a. ``data`` holds four entries
                   of H. ``sel`` is the sub-step. See below.
3      UADD        ``data`` holds ``U[idx][sel]`` and ``U[idx][sel+1]``
                   (``sel`` even). Tiles ``sel`` and ``sel+1`` add their
                   entry to G[idx] and show the sum on ``gather_data[63:0]``.
4      READ        ``gather_data`` = ``{G[data[4*pos+67:4*pos+64]],
                   G[data[4*pos+3:4*pos]]}``, where pos is the tile index.
5      RDV         ``gather_data[31:0]`` = V[idx].
6      MAXC        ``gather_data[30:0]`` = the largest component magnitude
                   over G[i], i < L'.
7      SHIFT       ``data[5:0]`` = s, signed. Every G entry becomes
                   ``scale(G, s)``, one entry a cycle. The sequencer follows
                   with 16 NOPs.
8      PAIRS       Rotation of pairs ``idx`` and ``idx+1``:
                   ``data[59:0]`` = ``{s.im, s.re, c}`` of pair idx,
                   ``data[123:64]`` of pair idx+1. A tile keeps its own
                   pair's coefficients.
9      APPLY       Row pair ``idx``: ``data[59:0]`` = ``{s.im, s.re, c}``,
                   ``data[67:64]`` = p', ``data[71:68]`` = q',
                   ``data[75:72]`` and ``data[79:76]`` = the rows of the
                   next row pair, and ``data[80]`` set when there is one.
                   ``sel`` is the sub-step, 0 to ``ceil(12/MAC_UNITS) - 1``.
10     TURN        End of a step: ``data[0]`` set when the ring shifts.
11     VLOAD       ``data`` holds ``V[idx][4*sel .. 4*sel+3]``. Tile
                   k in that range sets V[idx] to its entry. Tile idx sets
                   its G entries ``4*sel .. 4*sel+3`` to them (row of V).
12     DLOAD       ``data`` holds four D values in 32-bit lanes, for layers
                   ``4*sel .. 4*sel+3``.
13     YACC        Y stage, antennas ``a`` and ``a+1``: ``data[31:0]`` =
                   H[a][idx], ``data[63:32]`` = H[a+1][idx]. ``sel[0]`` set
                   on the last index forms Y. See below.
14     PACC        P stage, antennas a and a+1: ``data[63:0]`` = Y[a][idx],
                   ``data[127:64]`` = Y[a+1][idx]. ``sel[0]`` set on the
                   last index forms P.
15     RDY         ``gather_data`` = the result formed last:
                   ``{Y[a+1], Y[a]}`` after YACC, or ``{P[a+1], P[a]}``
                   (Q1.15 in bits 31:0 and 95:64) after PACC.
=====  ==========  =============================================================

GRAM at ``MAC_UNITS`` = 2 takes eight operations an antenna. Operation n
(``sel`` = n) carries ``H[a][2n]`` and ``H[a][2n+1]`` in bits 63:0 and
``H[a+1][2n]`` and ``H[a+1][2n+1]`` in bits 127:64. The tile adds
``cmul(conj(H[a][i]), own, 7)`` to G[i] for both entries, where own is its
captured ``H[a][tag]``, and captures its own entry of antenna a + 1 from
the upper half. A ninth operation before antenna 0 carries antenna 0 in
the upper half alone (``idx`` = 15 marks it). At ``MAC_UNITS`` = 1 each
operation carries one entry in each half, sixteen an antenna.

YACC and PACC take 16 operations for two antennas at every
``MAC_UNITS``; MAC unit u serves antenna a + u, and a single unit takes
two cycles an operation. The row of V that PACC needs is in the tile's G
registers after VLOAD.

APPLY micro-schedule. For row pair (p', q') a tile performs twelve complex
MAC operations: the column rotation of rows p' and q' for G and V (eight)
and the row rotation of G (four). It sends its own ``{V[r], G[r]}`` for
both rows on ``pair_out``, one row a cycle, and may send the rows of the
next row pair ahead from the look-ahead field, so that the groups follow
back to back. It sends its final ``{V[r], G[r]}`` with its tag on
``ring_out`` once both rows are done. The receiving tile writes a ring
entry only after its own read of that row, so the shift needs no cycles
of its own. The tile's latency from the last APPLY to its last ring write
is the parameter ``APPLY_DRAIN`` (6 cycles, and 9 at L' = 2), after which the sequencer
may issue TURN, which commits the tag that arrived over the ring.

Every tile keeps its own column at L' = 2, and ``t0`` always does. A
bottom tile ``b_k`` takes its ring input from ``t_k`` when L' = 2(k + 1)
and L' < 16, from ``t7`` when k = 7, and from ``b_(k+1)`` otherwise;
``t1`` takes it from ``b0`` and ``t_k`` from ``t_(k-1)``. The top selects
these, so that the tile needs no knowledge of its neighbours.

The top
~~~~~~~

The first estimates below came from the architecture plan. The measured
figures are from synthesis of each unit alone at the slow corner, before
scan, and the totals from synthesis of each level (runs ``tile-place-2``
and ``top-place-2``). The CORDIC unit carries four passes through one
pipeline and two exact 20 x 20 products, and the divider holds its 40-bit
operand through 16 pipeline stages, which the first estimates left out.
The pipeline registers across the die added about 3,500 flops to the
top, and the strip pipelining of commit 71e07fa about 3,700 more. The
sizes stand as measured; the planned size of a tile is now 30,300 cells
and of the top's own logic 54,500 (the RTL of release 1.3).

The limits hold each level's cell count under a ceiling of twice its
planned size, 60,200 for the tile and 106,000 for the top, because
synthesis settings alone move a count by about half. The size check of
the sign-off command allows its own ratio on top of that ceiling.

=======================  ============================================  ========  ========
Unit                     Content                                       Planned   Measured
=======================  ============================================  ========  ========
link interfaces          ``up_`` west, ``dn_`` east, 8-beat receive    4,000     3,700
                         FIFOs, credits, ready and abort
channel-row buffer,      five ``fakeram_256x128``, two                 1,600     10,100
staging and strip        ``fakeram_256x64`` and two
control                  ``fakeram7_256x32``; framing, slots,
                         aborts, port registers, broadcast copies
                         and ring selection
broadcast and gather     registered distribution and collection        3,000     in the
                                                                                 sequencer
CORDIC unit              one pipeline of 8 stages for four passes,     3,800     11,600
                         s multipliers
divider                  restoring, two quotient bits a stage, one     2,000     8,900
                         operand a cycle
sequencer                job phases, operation issue, gather lanes,    1,500     7,400
                         coefficient store
registers                AHB-Lite slave on ``hclk``, handshake to      1,500     1,000
                         ``clk``
top, whole level                                                       17,400    54,999
tile, whole level                                                      23,000    30,264
all levels                                                             386,000   539,223
=======================  ============================================  ========  ========

The measured counts are those of release 1.5 (run ``signoff-9``). Release
1.1 had 30,137 cells a tile and 535,160 in all; the MAC stage gates and
the logic of their enables add 127 cells to each tile in release 1.2, and
the strip's role copies and passed-by rule 1,453 cells to the top in
release 1.3. Release 1.4's window and staging rules leave the top 254
cells smaller than in release 1.3, and release 1.5's ranks of arrival add
857 cells to it.

SRAMs, clock gates and synchronizers sit behind wrappers
(``epc_sram_*``, ``epc_clock_gate``, ``epc_sync``).

Flow control and staging
~~~~~~~~~~~~~~~~~~~~~~~~

Beats go from a receive FIFO straight onto the broadcast bus when the
tiles can take them. Gram staging takes an upstream Gram message only
while the tiles are busy with another subband, and eigenvector staging
likewise takes V beats; D beats of a staged message go to the spare words
of the channel-row buffer. A head node starts a subband only while fewer
than two earlier subbands have yet to load their eigenvectors into its
tiles, which bounds the messages in flight and keeps the chain free of
deadlock. Eigenvector messages are served before Gram messages.

Resets and aborts
~~~~~~~~~~~~~~~~~

``rst_n`` is taken through two plain flops in ``clk``, so both its edges
are synchronous; a pulse must last 4 ``clk`` cycles to be seen. In
``shift`` mode ``test_mode`` selects ``rst_n`` directly. ``hresetn`` is
released synchronously to ``hclk`` and is timed as an ``hclk`` input. Both
ends of every ``hclk``/``clk`` handshake are reset by either reset. After
``rst_n`` the core reloads its copies of the registers before it raises
its ready outputs. Every flop uses a synchronous reset.

When a peer's ready falls, the node zeroes the sender's credits on that
link, drops any partial message, aborts the subbands in flight, frees
their slots, records the abort, and drops its own ready on the opposite
link for 16 cycles so that the abort travels along the chain. A Gram
message whose L differs from the node's is dropped with its credits
returned, a sticky error is set, and an abort message for its subband is
sent both ways. A Gram message for a subband that the node neither holds
nor takes next is treated the same way. A core reset restarts the node's
subband count at 0, so the host aligns a reset node to its neighbours by
writing NEXT_SUBBAND while the reset is asserted (``doc/interface.rst``).

Throughput
----------

``MAC_UNITS`` = 2, tail node, L = 16:

==========================================================  ==========
Phase                                                       Cycles
==========================================================  ==========
own Gram sum (16 antennas of 8 operations, one fill)         136
upstream sum, 128 beats, cut through                         132
normalization (MAXC, shift)                                  20
Jacobi step: pivots 3, CORDIC 47, pairs 4, apply 48, drain   106
90 steps                                                     9,540
eigenvalues and 16 reciprocals                               45
V return (69 beats) and VLOAD, overlapped with output        70
Y and P stages, 8 antenna pairs of 34                        272
total                                                        10,215
==========================================================  ==========

The bound is 11,000. A non-tail node at L = 16 takes 136 + 132 for the
forward pass and 70 + 272 + 8 for the return, 618 cycles against 800.

As built, the tile's Y and P formation, the UADD round trip through the
MAC pipeline and the normalization walks cost more than this table, and
``doc/sequencer.rst`` gives the phases. The streams across the strip pass
a register about halfway, so that none of them runs more than about
250 um in a cycle, which puts two gather stages, a register behind each
half of the channel-row buffer and register slices on the link streams
into the loops (``doc/strip.rst``). With them the testbench measures ``tail_cycles`` =
10,698 and ``relay_cycles`` = 790, a forward pass of 291 and a return
pass of 499 cycles (run ``bench-3``), so the relay bound has 10 cycles of
margin. The second gather stage alone would have slowed the upstream sum
to m beats in 10 cycles. A two-entry queue behind the sequencer's gather
register lets it issue a UADD every cycle at L = 16 instead, so the UADD
operations of a forward job take 129 cycles where they took 144.

The testbench prints both figures as FIGURE lines. ``tail_cycles`` is the
longest interval between the last output beats of successive subbands in
a sustained run, in which the upstream model keeps the next subband
waiting. ``relay_cycles`` is, for one subband at a non-tail node paced at
the tail's rate with no stalls, the forward pass plus the return pass.
The forward pass runs from the later of the subband's last row beat and
the acceptance of its Gram header on ``up_rx`` (the last row beat at a
head) to the last ``dn_tx`` beat. The return pass runs from the
acceptance of the eigenvector header on ``dn_rx`` to the last precoder
beat taken.

RTL freeze
----------

The RTL is frozen at commit f75a442. An RTL change after it needs a
reason from a report, a review or a failing test, written in its commit
message. The testbench, the tile's own bench and the layout scripts may
still change.

The tile at 58% utilization sets the die. Synthesis of the frozen tile
gives 4,558.7 um2 of cells, and the floorplan counts the scan flops that
replace its plain flops (4,966.8 um2 in all), so the core is
4,966.8 / 0.57 = 8,716.9 um2, 102.492 x 85.050 um at the aspect ratio of
0.83 on whole rows and sites. With its margin of 1.08 um on each side the
tile is 104.652 x 87.210 um. The top places eight tiles a row at a pitch
of 108.864 um, the nearest multiple of the 1.728 um common period of
sites and tracks that leaves a channel of at least 4 um (4.212 um), and
the strip of an 84 um bank and two 20 um bands lies between the rows.
The die of that tile was 870.696 x 306.180 um, 0.2666 mm2, an outline of
2.84:1.

The outline joined the limits at RTL freeze as a goal on each level's die
area. The tile may take at most 9,220 um2 and the top at most
269,500 um2, about 1% over the outlines that 58% utilization of the
frozen tile gives (104.652 x 87.210 um = 9,126.7 um2 and 870.696 x
306.180 um = 266,590 um2). A change of the tile's content that grows its
core by more than that moves the top's outline with it and needs a new
floorplan of both levels.

In release 1.2 the MAC stage gates add 17 um2 of cells (4,575.7 um2 after
synthesis), and the same derivation gives a tile of 104.814 x 87.480 um
(9,169.1 um2) and a die of 870.858 x 306.720 um (267,110 um2), inside
both goals, with channels of 4.050 um at the same tile pitch.
``doc/floorplan.rst`` adds up both dimensions of this die, which release
1.3 keeps.
