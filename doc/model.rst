Reference model
===============

The reference model in ``model/`` is a bit-exact, untimed model of one
Parakeet-EPC node, written in Tcl 8.6. For a role, a layer count and a
sequence of subbands it gives the beats that the node sends on ``dn_tx``,
``up_tx`` and ``prec_out``. It works on integers only, so every rounding and
saturation of the specification is reproduced exactly, and it needs nothing
beyond ``tclsh``. The testbench compares the RTL with the vectors that it
writes to ``tests/cases``.

Running the model
-----------------

=====================================================  ==========================================
Command                                                Result
=====================================================  ==========================================
``tclsh model/make_cases.tcl tests/cases``             writes every node case (about 20 s)
``tclsh model/make_tile_workload.tcl tests/cases``     writes the tile case ``tile_workload`` from
                                                       ``workload`` (about 2 s)
``tclsh model/make_cases.tcl DIR CASE ...``            writes the named cases into DIR
``tclsh model/trace.tcl tests/cases/CASE``             prints every rotation of a tail or single
                                                       case with the values of its CORDIC passes,
                                                       then each eigenvalue and D
``tclsh model/trace.tcl tests/cases/CASE -matrices``   adds the Gram and eigenvector columns
                                                       after every step
``tclsh tests/model/run_checks.tcl``                   runs the model checks (about 90 s)
``tclsh model/convergence.tcl [SUBBANDS]``             prints the largest off-diagonal entry over
                                                       the Frobenius norm after the sweeps, at
                                                       L = 16 from a node's own rows, for four
                                                       ranges of the entries (about 30 s)
=====================================================  ==========================================

Write the trace to a file under ``build/model/``. It is the quickest way to
find the first step at which the RTL departs from the model. The case
format is described in ``tests/cases/README.rst``.

You can also source ``model/epc_model.tcl`` and call the procedures of the
``epc`` namespace yourself.

===================================================  ====================================================
Procedure                                            Result
===================================================  ====================================================
``rotation bre bim a e``                             c and s of one pair, with the values of every pass
``gram_own L hre him``, ``gram_add``                 own Gram sum S and the saturated sum with U
``normalize``, ``jacobi``, ``divider``               the tail's steps, one at a time
``decompose L sigma2 gre gim``                       shift, final matrix, V and D of a tail
``precoder L hre him vre vim d``                     precoder rows of one subband
``gram_message``, ``eigen_message``,                 link messages as lists of beats, and back
``abort_message``, ``gram_parse``, ``eigen_parse``
``node_run role L sigma2 first chan up_rx dn_rx``    the output streams of one node from its inputs
``chain_subband nodes subband``                      one subband through a whole chain
===================================================  ====================================================

A matrix of width L' is held as two lists of components in column order
(entry [i][j] at j L' + i), as the tiles hold their columns, and channel
rows as two lists of 256 components (H[a][i] at 16 a + i).

What the model computes
-----------------------

The operators ``rne``, ``sat``, ``scale`` and ``msb`` are functions of
``expr``, and ``cmul`` and ``mac`` are procedures that the Gram sum and the
precoder call. The apply loop of the Jacobi step writes the same operations
out in full, because it forms about 138,000 complex products for one
subband at L = 16.

A step reads the pivots of all pairs from the matrix as it stands, then
applies the column rotations to every column from the values before the
step, and last the rotation of every row pair to the column-rotated values,
with the c term always first. The eigenvector columns take the column
rotation only, widened by 2^8 on entry and rounded back to Q1.15. The pairs
of a step are the columns held by the facing tiles, and the ring shift
follows the tile positions at every width. ``tests/model/check_sweeps.tcl``
confirms that every pair meets once a sweep and that the columns are home
after it, for L' = 2 to 16.

A chain is run one subband at a time. Each node forms its own Gram sum and
adds the upstream message, the tail decomposes and divides, and the
eigenvector message travels back through every node, which forms its
precoder rows from it. A Gram message whose L differs from the node's is
replaced by an abort header in both directions, and every node that an
abort reaches forms no precoder rows for that subband. A head node given a
``sum`` entry (two component lists, as a matrix) sends that sum in place
of its own, which lets a case drive the next node with values that no
chain of four reaches.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the reading
below. The RTL must take the same one, or the vectors must be regenerated.

=====================================  ==================================================
Point                                  Reading in the model
=====================================  ==================================================
KINV                                   159188, which is round(2^18 / K) for 16
                                       iterations (2^18 / K = 159187.71)
unit entry of V (tail start, pad)      0x7FFF, because 1.0 is not representable in
                                       Q1.15
a and e of a pair                      the real parts of A[p][p] and A[q][q]
E in the inter-pass stage              msb(E) = max(msb(D1) + k1, msb(B2)), exact also
                                       for negative k1 (D1 = 0 gives msb(B2))
largest magnitude for normalization    clamped to 2^31 - 1, the range of the MAXC field,
                                       so a component of -2^31 gives msb 30
shift field of Gram and abort headers  0
abort header                           kind 3, the dropped message's subband and the
                                       node's own L
order of messages on a stream          subband order
number of the first subband            0 in every case
=====================================  ==================================================

The model stops with an error when any CORDIC register leaves the 20-bit
range, so every case and check also confirms that the passes stay in range.

Checks
------

``tclsh tests/model/run_checks.tcl`` runs the five checks below and prints
``N passed, N failed``. It runs each check twice, once as written, when it
must pass, and once with ``-perturb default``, which changes one model
constant and must make the check fail. You can also run a check alone with
``tclsh tests/model/check_NAME.tcl [-perturb NAME=VALUE]``. The figures are
from that command, run after the vectors were last generated.

=================  ====================================================  ==================  =================
Check              Figure                                                Result              Bound
=================  ====================================================  ==================  =================
rotation           off-diagonal after one rotation, pivot                7.1e-6 R            2^-12 R
                   (400000, 300000), no register overflow
rotation           A = [[0, 0.5], [0.5, 1]], theta 22.5003 degrees       9.5e-5 R            2^-12 R
rotation           A = [[1, 0.1], [0.1, 0]], no swap of the diagonal     5.9e-5 R            2^-12 R
rotation           zero pivot                                            c = 2^18, s = 0     exact
rotation           2,000 random pivots of every phase and scale          1.3e-4 R + 2 LSB    2^-12 R + 2 LSB
sweeps             off-diagonal Frobenius norm over the whole, L = 16    5.4e-5 to 6.3e-5    2^-12
sweeps             the same at L = 1, 2, 7, 8, 15                        0 to 5.8e-5         2^-12
sweeps             max abs(V^H V - I), L = 16                            6.8e-4 to 1.1e-3    2^-7
sweeps             the same at L = 1, 2, 7, 8, 15                        6.1e-5 to 8.7e-4    2^-7
sweeps             eigenvalue error against floating point,              1.2e-3 to 1.3e-3    2^-6
                   relative to the largest, L = 16
precoder           P against H (G + sigma2 I)^-1 in floating point,      9.8e-4              2^-8
                   relative Frobenius error, L = 16
precoder           the same at L = 1, 2, 7, 8, 15                        6.3e-4 to 9.4e-4    2^-8
regularized        P against the regularized inverse, Gram block         1.1e-4              2^-8
                   [[2, 1], [1, 2]], sigma2 = 0.01
regularized        signal to interference of layer 0 from P              49.6 dB             above 45 dB
cases              committed vectors regenerated, and replayed per node  19 and 18 equal     exact
=================  ====================================================  ==================  =================

In the table, R is half the spread of the pair's eigenvalues,
sqrt(abs(b)^2 + d^2 / 4). The sweeps and precoder checks use the Gram
matrix of four nodes with random channel rows over the full range, at a
shift of -5, and ``sigma2`` = 0.125 in the precoder check.

The bounds follow from the CORDIC unit.

* After 16 iterations the rotation pass can leave an angle of up to
  atan(2^-15) = 3.1e-5 rad, and the vectoring pass half that in theta.
  Together they leave about 1e-4 R off the diagonal, which the rotation
  bound of 2^-12 R (2.4e-4 R) covers. The Frobenius bound after six sweeps
  is the same figure.
* c^2 + sn^2 can exceed 1 by up to about 7.5e-5, because KINV is rounded
  and the shifts round down. Each column of V takes 90 rotations, so its norm can
  grow by 90 x 7.5e-5 = 6.8e-3, within 2^-7. Each diagonal entry takes 180
  (as a row and as a column), 1.35e-2, within 2^-6. These gains are what
  the orthogonality and eigenvalue figures show.
* The precoder rounds to Q1.15 at its output, which alone gives a relative
  error of 5.6e-4 to 6.5e-4 with these channels. The gain of V hardly
  reaches P, because V D V^H takes the gain squared and D its inverse. The
  bound of 2^-8 is about six times the rounding alone.

The regularized check rebuilds the case of design review item R3. The
product H V D without V^H, formed from the model's own V and D, differs from
the regularized inverse by 77% and gives layer 0 a signal to interference
of -0.1 dB, so the check tells the two apart.

===========  ===========================  ==============================================
Check        Perturbed constant           Outcome
===========  ===========================  ==============================================
rotation     KINV = 160789 (1% high)      off-diagonal up to 1.3e-2 R, fails
sweeps       KINV = 159199                orthogonality 1.45e-2, fails
precoder     DIVIDEND = 45 (D doubled)    relative error 1.0, fails
regularized  SWEEPS = 0                   relative error 0.5 and 6.0 dB, fails
cases        ONE = 32766                  every tail and single case differs on replay
===========  ===========================  ==============================================
