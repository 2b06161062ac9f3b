Parakeet-EPC interface
======================

This is what is seen at the ports and registers of ``epc_top``. Together
with the arithmetic of ``doc/plan.rst`` it is enough to verify the node
from outside.

Ports
-----

Every top port is registered directly at the boundary, except the three
AHB-Lite outputs, which pass a register-select multiplexer after their
flops. All ports but ``hclk``, ``hresetn`` and ``ahb_*`` belong to ``clk``.

===========================  =====  =======  ===============================================
Port                         Dir    Edge     Use
===========================  =====  =======  ===============================================
``clk``                      in     north    core clock, 983.04 MHz
``hclk``                     in     north    fabric clock, 250 MHz
``rst_n``                    in     north    core reset, active low, at least 4 ``clk`` cycles
``hresetn``                  in     north    fabric reset, active low, released on ``hclk``
``chan_in_data[127:0]``      in     south    channel row beat
``chan_in_valid``            in     south    beat offered
``chan_in_ready``            out    south    beat accepted when both are high
``prec_out_data[127:0]``     out    south    precoder row beat
``prec_out_valid``           out    south    beat offered
``prec_out_ready``           in     south    beat taken when both are high
``up_rx_data[127:0]``        in     west     Gram messages from upstream
``up_rx_valid``              in     west     one beat a cycle while high
``up_rx_credit``             out    west     one credit returned a pulse
``up_tx_data[127:0]``        out    west     eigenvector messages to upstream
``up_tx_valid``              out    west     one beat a cycle while high
``up_tx_credit``             in     west     one credit a pulse
``up_node_ready``            out    west     this node's core is out of reset
``up_peer_ready``            in     west     the upstream node's ready
``dn_tx_data[127:0]``        out    east     Gram messages to downstream
``dn_tx_valid``              out    east
``dn_tx_credit``             in     east
``dn_rx_data[127:0]``        in     east     eigenvector messages from downstream
``dn_rx_valid``              in     east
``dn_rx_credit``             out    east
``dn_node_ready``            out    east
``dn_peer_ready``            in     east
``ahb_hsel``                 in     north    AHB-Lite slave select
``ahb_haddr[11:0]``          in     north
``ahb_htrans[1:0]``          in     north
``ahb_hwrite``               in     north
``ahb_hsize[2:0]``           in     north    only word transfers are accepted
``ahb_hburst[2:0]``          in     north    ignored
``ahb_hprot[3:0]``           in     north    ignored
``ahb_hwdata[31:0]``         in     north
``ahb_hready``               in     north
``ahb_hreadyout``            out    north
``ahb_hrdata[31:0]``         out    north
``ahb_hresp``                out    north
``scan_en``                  in     north    scan shift enable
``test_mode``                in     north    high in the ``shift`` mode
``scan_in[223:0]``           in     n, s     chains 12t to 12t+11 belong to tile t, 192 and up to the top
``scan_out[223:0]``          out    n, s
===========================  =====  =======  ===============================================

Scan chains of tiles 8 to 15 (bits 96 to 191) leave on the south edge, all
others on the north edge. In functional use ``scan_en`` and ``test_mode``
are low.

Channel rows
------------

A subband's channel rows are 64 beats: for antenna a = 0 to 15, beats
b = 0 to 3 carry ``H[a][4b+n]`` in bits ``32n+31:32n`` (``{im, re}``,
Q1.15). Subbands arrive in order and are numbered 0 to 17 cyclically.
The first subband after a core reset is numbered 0, and a write of
NEXT_SUBBAND gives its value to the next subband that starts (section
"Subband numbers"). Lanes of layers L and above are ignored.

``chan_in_ready`` is low while the buffer slot of the next subband still
holds rows that have not yet formed their precoder, during reset and until
the core has loaded its register copies, and for single cycles while the
tiles read the same channel-row SRAM, because reads take the port first.
Eighteen subbands fit.

Precoder rows
-------------

A subband's precoder rows leave as 64 beats in the same layout, P[a][i]
for layer i in place of H. Subbands leave in the order they started.
Entries of layers L and above are zero. The node holds ``prec_out_valid``
and the data until ``prec_out_ready`` is high.

Chain links
-----------

Each direction carries 128-bit beats with credits. A receiver has an
8-beat FIFO and returns a credit (a one-cycle pulse on ``*_credit``) for
every beat that leaves it. A sender's counter starts at zero, adds one per
credit and subtracts one per beat sent. It sends only with a credit.

``*_node_ready`` is high while the node's core is out of reset and its
register copies are loaded. While both ``*_node_ready`` and
``*_peer_ready`` of a link are high the link is up. When it comes up, the
receiver returns its 8 credits as 8 pulses. When a peer's ready falls, the
node zeroes its send counter on that link, empties the receive FIFO,
drops any partial message, aborts every subband in flight, frees their
slots, sets ``ERROR.abort``, counts each freed slot in ABORTS, and drops
its own ready on the opposite link for 16 cycles, starting within 8 cycles
of the fall at its port. For 3 cycles after a peer's ready falls the node
may still send a beat or return a credit on that link, and it ignores
beats and credits on a link that is down.

Every message starts with a header beat:

======  =========  ===============================================
Bits    Field      Meaning
======  =========  ===============================================
3:0     kind       1 Gram, 2 eigenvectors, 3 abort
8:4     subband    0 to 17
13:9    layers     L, 1 to 16
19:14   shift      normalization shift s, signed (eigenvectors)
127:20  zero
======  =========  ===============================================

A Gram message (downstream, ``up_rx`` to ``dn_tx``) has ``L'^2/2`` data
beats. Beat n carries ``G[i][j]`` in bits 63:0 and ``G[i][j+1]`` in bits
127:64, with ``i = n / (L'/2)`` and ``j = 2 (n mod (L'/2))``, each
``{im, re}`` of 32 bits. At L = 16 it has 129 beats with the header.

An eigenvector message (upstream, ``dn_rx`` to ``up_tx``) has
``L' * ceil(L'/4)`` beats of V, row by row, with ``V[i][4c+n]`` in bits
``32n+31:32n``, then ``ceil(L'/4)`` beats of D with ``D[4c+n]`` in bits
``32n+30:32n``. Lanes beyond L' are zero. At L = 16 it has 69 beats with
the header.

An abort message is the header alone. It frees the subband's slot at every
node it reaches and is passed on in the same direction. A subband whose
rows are still arriving when its abort or a peer's fall reaches the node
keeps its slot. It is served if its own Gram message comes, and freed when
a later Gram message passes it by (section "Roles").

Roles
-----

========  ===========================================================
Role      Behaviour
========  ===========================================================
head      starts a subband from its own rows, with no upstream sum
middle    adds its own sum to the upstream message and passes it on
tail      adds, decomposes and returns the eigenvectors
single    head and tail at once; no link traffic
========  ===========================================================

A head starts subband n once its rows are in the buffer, its tiles are
free, and fewer than two earlier subbands have yet to load their
eigenvectors. It starts its subbands in the order in which their rows
came in, whatever their numbers, and so does a single node. A middle or tail node takes a Gram message for subband n
once its own rows of n are in the buffer; until then the message waits in
the FIFO, as long as n is the subband whose rows arrive or arrive next.

Gram messages arrive in the order in which the chain's rows came in, since
every node of a chain takes the same subbands in the same order. When a
middle or tail node takes the Gram message of subband n, it frees every
complete slot whose rows came in before those of n and whose Gram message
it has not taken, since the chain has passed those subbands by and their
messages will never come. Each slot freed so is counted in ABORTS, with no ERROR bit. The rule
follows the order in which rows came in, whatever the subbands' numbers,
so it holds across a core reset, a realignment and any renumbering.

A subband starts at a head or single node with its forward or tail job,
and at a middle or tail node when the node takes its Gram message into its
tiles or into staging. Neither happens while CTRL.enable is low, so after
an ``hresetn`` no subband starts before the host has written CTRL. The
node copies the role of CTRL then, and every later job, message and abort
of the subband keeps that role, so a write of CTRL or an ``hresetn``
changes only the subbands that start after it reaches the core. A head
whose role is reset to middle, for example, still takes the eigenvectors
of its earlier subbands as a head and sends nothing upstream.

A Gram message is a mismatch when its L differs from LAYERS, or when the
node holds no rows of its subband and the next subband to arrive has
another number. The message is dropped with its credits returned,
``ERROR.mismatch`` is set, and an abort message for its subband, with the
node's L, is sent downstream and upstream on the links that the role uses.

Subband numbers
---------------

Every node of a chain must give a subband the same number, because the
Gram messages carry it. A core reset of one node restarts its count at 0
while its neighbours keep theirs, so the node is realigned by a write of
NEXT_SUBBAND before it takes the rows of its next subband:

1. Reset the node's core. The reset aborts the subbands in flight at every
   node.
2. While ``rst_n`` is low, read NEXT_SUBBAND of a neighbour and write the
   value to NEXT_SUBBAND of the reset node.
3. Release ``rst_n``. The first subband whose rows the node takes gets the
   written number, and the count goes on from it.

Reads of NEXT_SUBBAND give the number of the next subband that will start
at that node, from a copy up to 32 ``hclk`` cycles old, so the value read
from a neighbour is right as long as no subband starts there from 32
``hclk`` cycles before the read until the reset node's first row beat. A
write while the core runs applies at the next subband boundary of the row
stream: the subband whose rows are arriving keeps its number, and the next
one to start takes the written value. Subbands numbered before such a
write keep their numbers.

Registers
---------

Word registers at byte addresses. Other sizes, and addresses not listed,
get an ERROR response and change nothing.

=======  ============  ====  =====================================================
Offset   Name          Kind  Content
=======  ============  ====  =====================================================
0x000    ID            RO    0x45504301
0x004    CTRL          RW    [0] enable, [2:1] role (0 middle, 1 head, 2 tail,
                             3 single). Reset 0.
0x008    LAYERS        RW    [4:0] L. Reset 16. A write whose 32-bit value is 0 or
                             above 16 gets ERROR.
0x00C    SIGMA2        RW    Q9.23, unsigned. Reset 0x00000100. A write of 0 gets
                             ERROR.
0x010    STATUS        RO    [0] core ready, [1] up link up, [2] down link up,
                             [3] tiles busy, [8:4] subbands held in the buffer
0x014    ERROR         W1C   [0] mismatch of L or subband, [1] abort, [2] abort
                             message received, [3] message of unknown kind
0x018    DONE          RO    subbands completed since reset, modulo 2^32
0x01C    ABORTS        RO    subbands aborted since reset
0x020    SHIFT         RO    [5:0] normalization shift of the last subband
0x024    NEXT_SUBBAND  RW    [4:0] number of the next subband to start. A write
                             gives it to the next subband that starts after the
                             write reaches the core. Reads return the core's
                             number, 0 after a core reset. A write whose
                             32-bit value is above 17 gets ERROR.
=======  ============  ====  =====================================================

Reserved bits read 0.

A write reaches the core within 16 ``clk`` cycles and takes effect at the
next subband, because the node copies the role, L and SIGMA2 when a
subband starts (section "Roles"), and the row buffer numbers the next
subband from NEXT_SUBBAND. While CTRL.enable is low, no job starts, also
none of a subband that has already started, and no Gram message is taken
into staging. Reads of STATUS, ERROR, DONE,
ABORTS, SHIFT and NEXT_SUBBAND return a copy that is at most 32 ``hclk``
cycles old. A write of 1 to an ERROR bit in the same core cycle as the
core sets it leaves it set.

The slave inserts one wait state on every read and on every write of
LAYERS, SIGMA2 or NEXT_SUBBAND, because the value must be checked before
the response.
An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low.
The slave is selected only while ``ahb_hsel`` and ``ahb_hready`` are high
and ``ahb_htrans`` is NONSEQ or SEQ; IDLE and BUSY transfers are ignored.
A write to a read-only register gets OKAY and changes nothing, and an
unaligned address gets ERROR.

ERROR bits are held in the core clock domain and read through the status
copy, so a set and a clear in one core cycle leave the bit set. They keep
their values through ``rst_n`` alone and are cleared by ``hresetn``. While
the core is in reset, STATUS, DONE, ABORTS, SHIFT and NEXT_SUBBAND read 0,
and ERROR keeps its value.

Resets
------

``rst_n`` alone resets the core: tiles, sequencer, links, buffers'
pointers, the subband count and the core's copies of the registers. The
AHB-Lite slave and its registers keep their values, and the core reloads
its copies from them before it raises ``*_node_ready``. A NEXT_SUBBAND
write whose first data cycle ends after ``rst_n`` falls, or while the core
is in reset, numbers the first subband after the reset. For a write that
ends in the 16 ``clk`` cycles before ``rst_n`` falls, that subband takes
the written value or 0. While ``rst_n`` is low,
``chan_in_ready``, ``prec_out_valid``, ``up_tx_valid``, ``dn_tx_valid``,
all credits and both node readies are low from the fourth ``clk`` cycle
after ``rst_n`` falls, because the reset passes two synchronizer flops and
the port registers, and no beat is accepted.

``hresetn`` alone resets the AHB-Lite slave and its registers to their
reset values. The core sees the reset values through the handshake and
applies them at the next subband. The handshake is reset at both ends, so
no write that was in flight is applied. The subband count is kept, because
only a write of NEXT_SUBBAND changes it. A transfer in the first ``hclk``
cycle after ``hresetn`` rises is accepted.

Races
-----

==========================================  =====================================
Requests that meet                          Outcome
==========================================  =====================================
register write during a subband             applies at the next subband start
write of L between two nodes' updates       the mismatch rule: drop, error, abort
channel rows and link messages on the       rows have the write port; a message
buffer                                      for a subband whose rows are missing
                                            waits in the FIFO if the subband
                                            arrives next, else it is a mismatch
write of NEXT_SUBBAND while rows of a       the arriving subband keeps its
subband arrive                              number; the next one takes the value
write of NEXT_SUBBAND as the first beat of  that subband or the next one takes
a subband is taken                          the value, order free
two writes of NEXT_SUBBAND before the next  the later value applies
subband starts
write of NEXT_SUBBAND while a Gram message  the message is judged against the
waits for its rows                          new number, and is a mismatch if its
                                            subband is no longer the next one
eigenvector and Gram messages for the       eigenvector messages first
tiles
read of DONE while a subband completes      old or new value, order free
W1C of ERROR as the core sets the bit       the bit stays set
abort while beats of that subband are       the beats are dropped, credits are
queued                                      returned
==========================================  =====================================
