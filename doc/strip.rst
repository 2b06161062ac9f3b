Strip controller
================

The strip controller is the part of ``epc_top`` that decides which job the
sequencer runs next and moves the data around it. It owns the port
registers, the channel-row buffer, the two staging banks, the framing of
link messages, the subband slots, the aborts and the counters that the
registers report. The sequencer runs one job at a time on the sixteen
tiles: a forward job (own Gram sum, upstream sum added, result sent
downstream), a tail job (the whole decomposition and the precoder) or a
return job (eigenvectors loaded, precoder formed). A middle or head node
alternates forward and return jobs, a tail runs one tail job a subband.

=========================  ===============================================
Module                     Content
=========================  ===============================================
``epc_strip_control``      job choice, aborts, counters, error pulses
``epc_strip_slots``        the 18 subband slots
``epc_chan_buffer``        channel-row buffer, its write skid and read pipe
``epc_staging_gram``       Gram staging and the queue in front of ``gin``
``epc_staging_eigen``      eigenvector staging and the queue in front of
                           ``ein``
``epc_strip_gram_rx``      parser of ``up_rx`` messages
``epc_strip_eigen_rx``     parser of ``dn_rx`` messages, forwarding upstream
``epc_strip_gram_tx``      framer of ``dn_tx`` messages
``epc_strip_eigen_tx``     framer of ``up_tx`` messages
``epc_port_*``             port registers of the row streams and links
``epc_strip_skid``         two-entry skid buffer with registered ready,
                           also used as a register slice along the strip
``epc_strip_broadcast``    one copy of the broadcast fanout register
``epc_strip_gather``       one stage of gather registers for one column
                           pair of tiles
``epc_strip_ring``         ring connections and the turn selection
=========================  ===============================================

Subband slots
-------------

Subbands are numbered 0 to 17 from the first channel beat after reset, and
subband n lives in slot n. A NEXT_SUBBAND write reaches the channel-row
buffer as a pulse with its value, which the buffer holds until the next
subband starts and then gives to it. Every beat carries its slot and its
place in the subband through the write skid, so a renumbered subband is
written where it was counted. The buffer also shows the number of the next
subband to start, which NEXT_SUBBAND reads and the mismatch rule uses.
Each slot steps through the states below.

==========  ============================================  ===================
State       Meaning                                       Left by
==========  ============================================  ===================
free        no rows                                       first row beat
arriving    rows being written                            64th beat written
complete    all rows in, no job yet                       forward or tail job
                                                          started, staged,
                                                          abort, passed by
staged      Gram message taken into staging               its job started,
                                                          abort
sent        forward job started, eigenvectors not yet     return job started,
            loaded into the tiles                         abort
final       tail or return job running                    its end, abort
==========  ============================================  ===================

``chan_in_ready`` is high only while the slot of the next beat's subband is
free or already receiving that subband, the write skid has room, and the
core holds its register copies. STATUS reports as held every slot that is
not free.

Choosing jobs
-------------

A job starts only while CTRL.enable is high and the sequencer is idle.
The candidates are taken in this order, so that eigenvector work always
goes first:

1. the older staged eigenvector message (head, middle),
2. an eigenvector header waiting in the ``dn_rx`` FIFO whose slot is sent
   (head, middle),
3. the older staged Gram message (middle, tail),
4. a Gram header waiting in the ``up_rx`` FIFO whose slot is complete and
   whose L equals LAYERS (middle, tail),
5. the head's next subband once its slot is complete and fewer than two
   slots are sent, or the single node's next subband.

=======  ============  ===============  ================  ===============
Role     From          ``job_kind``     ``job_upstream``  ``job_send``
=======  ============  ===============  ================  ===============
head     own rows      0 forward        0                 1
middle   Gram message  0 forward        1                 1
tail     Gram message  1 tail           1                 1
single   own rows      1 tail           0                 0
head,    eigenvector   2 return         0                 0
middle   message
=======  ============  ===============  ================  ===============

The job takes L from the message (equal to LAYERS for a Gram message) or
from LAYERS for its own rows, and SIGMA2 as it is when the job starts.
A subband starts at the node when its first job starts or its Gram
message goes into staging. Staging, like a job, waits while CTRL.enable is
low, so after an ``hresetn`` no subband starts until the host has written
CTRL again. The role of CTRL is then copied into the
subband's entry of an 18-entry table, and every later job, message and
abort of the subband takes the role from there, so the role of CTRL
applies only to subbands that have not started. SIGMA2 needs no copy,
because only the tail job uses it.

A head or single node starts its own subbands in the order in which their
rows came in, whatever their numbers. Its next subband is the oldest
waiting slot, the arriving or complete slot that no other waiting slot
arrived before, in the ranks of section "Mismatch and aborts". A slot that
an abort freed before its job starts leaves that order.

Every decision is registered and acted on in the next cycle, and the next
decision waits until the act has taken effect. Aborts are decided in even
cycles and jobs and staging in odd ones. A header reaches its job about
five cycles after it enters the port register, and a Gram header one
cycle more because of the register slice behind the ``up_rx`` FIFO.

Channel-row buffer
------------------

Five 256 x 128 macros hold word ``w`` in macro ``w / 256`` at address
``w mod 256``.

===========  ========================================================
Words        Content
===========  ========================================================
0 to 1151    subband slot s, antenna a, beat b at ``64 s + 4 a + b``
1152 to      D beats of a staged eigenvector message, staging entry e,
1159         D beat d at ``1152 + 4 e + d``
1160 to      unused
1279
===========  ========================================================

The sequencer's row reads always win and return after exactly four cycles
(request, macro, the register of the buffer's half, output register).
Banks 0 and 1 west of the centre and banks 2 to 4 east of it each have a
128-bit register beside them, which takes the read data of its half. The
output register then selects one of the two. The lanes of layers L and
above of the running job are zeroed in the output register. A row write
waits in a two-beat skid while a read or a spare-word access uses its
macro, and ``chan_in_ready`` falls early enough that no beat is lost.
Spare-word accesses from eigenvector staging come second.

Staging
-------

Gram staging is a 128-bit bank of two 256 x 64 macros with two entries of
128 words. Eigenvector staging is a 64-bit bank of two 256 x 32 macros
with two entries of 128 words, so a V beat takes two words and two cycles.
Its D beats go to the spare words of the channel-row buffer.

A message is staged only while a job runs, its slot is in the state that a
job would need, and an entry is free. A staged message must be complete
before its job starts. Reads win the bank over writes. The beats of a job
that goes straight from a receive FIFO pass through the same queue as
staged beats, so ``gin`` and ``ein`` always come from registers. The queue
stands beside its bank at the end of the strip and hands its beats to a
skid buffer at the centre, which drives ``gin`` or ``ein``. Gram staging
issues a read only while its queue and the read in flight hold fewer than
three beats, without counting the pop of the same cycle, which arrives
from the centre too late. Its queue holds three beats, so that staged
beats still leave at one a cycle. The eigenvector queue holds two, since
each of its V beats takes two reads.

Messages
--------

Each receive parser takes the header off its FIFO into a register, which
returns its credit at once, and classifies it:

============================================  ==============================
Header                                        Action
============================================  ==============================
Gram on ``up_rx`` or eigenvectors on          held for a decision
``dn_rx``, 1 <= L <= 16, subband <= 17
abort, subband <= 17                          held for a decision
Gram on ``dn_rx``, eigenvectors on            whole message dropped,
``up_rx``, or a Gram message on ``up_rx``     ERROR bit 3
when the role has no upstream link
any other kind, subband or L                  header beat dropped,
                                              ERROR bit 3
============================================  ==============================

A held data message whose slot has moved on (a Gram message for a sent or
final slot, an eigenvector message for a slot that is not sent) is
dropped. Such an eigenvector message also sets ERROR bit 3 when the role
of CTRL has no downstream link. Messages are dropped by their length, with
every credit returned:

==========  ======  ======  ======  ======  ======  ======  ======  ======
L'          2       4       6       8       10      12      14      16
==========  ======  ======  ======  ======  ======  ======  ======  ======
Gram        2       8       18      32      50      72      98      128
eigen       3       5       14      18      33      39      60      68
==========  ======  ======  ======  ======  ======  ======  ======  ======

The ``dn_tx`` header of a forward job carries kind 1, the subband and the
job's L. The ``up_tx`` header of a tail job carries kind 2, the subband,
L and ``job_shift``, and goes out with the first ``eout`` beat. When a
subband started as a middle node's, the node forwards each header and beat
of its eigenvector message to ``up_tx`` as it leaves the ``dn_rx`` FIFO,
into the tiles or into staging, so a staged message is forwarded at once
and not again when its return job runs. The parser keeps that choice from
the header to the last beat. An abort header
goes out between messages, ahead of the next data message.

Mismatch and aborts
-------------------

A Gram message whose L differs from LAYERS is judged when its slot is
complete. A Gram message whose slot is free is judged at once: it waits if
its subband is the next one to start at the row port, and is a subband
mismatch otherwise. Either mismatch drops the message, sets ERROR bit 0,
and sends an abort message for its subband with the node's L downstream
and upstream, on the links that the role uses. A subband mismatch frees no
slot at the node itself, since it holds no rows of that subband. An abort
message received sets ERROR bit 2 and is passed on in the same direction
if the subband's role uses that link (the role copied at its start, or
CTRL's if it has not started here). Both kinds of abort wait while the
slot still receives rows, then free the slot if it is complete, sent or
final. An abort for a free slot changes no slot.

Gram messages reach a middle or tail node in the order in which rows came
in, since the head starts its subbands in that order. When the node
takes the Gram message of subband n, into its tiles or into staging, it
frees every complete slot whose rows came in before those of n and whose
Gram message it has not taken, since the chain has passed those subbands
by and their messages will never come. This sets no ERROR bit.

The slot table ranks the held slots by the order in which their rows
came in, 0 for the first. A subband that starts to arrive takes the rank
after every held slot, and when slots are freed, each remaining slot's
rank becomes the number of remaining slots that arrived before it, so the
ranks stay below 18. When a Gram message is taken, the control frees the
complete slots ranked below the slot of its subband. The order comes from
the arrivals alone, so it holds whatever numbers a renumbering gives, and
after a core reset, a realignment, an abort and a change of role.

When either peer's ready falls, every complete, sent or final slot is
freed, both receive FIFOs are emptied, all parsing and framing starts
anew, the staging entries are dropped, ERROR bit 1 is set, and the node's
ready on the opposite link falls for 16 cycles. The subband whose rows are
still arriving keeps its slot. It is served if its own Gram message comes,
and freed when a later Gram message passes it by.

Whatever frees the slot of the running job also stops the job. A message
to a link that was already under way is filled with zero beats to its full
length, a forwarded eigenvector message is passed on to its end, and
precoder rows already begun are filled with zero beats to 64. A link whose
peer fell restarts its framing instead. ABORTS counts the slots freed by
aborts of every kind and those passed by.

Tile connections
----------------

The sequencer's broadcast register feeds four copies of one more register
stage, one for each column pair of tiles (``t0``, ``t1``, ``b0``, ``b1``
and so on), so that an operation reaches every tile two cycles after the
sequencer's register. Each copy clocks its fields only with a valid
operation. The gather buses return through two stages of gather registers
for each of the same column pairs, the first beside the tiles
(``g_gather[k].u_gather``) and the second halfway to the centre
(``g_gather[k].u_relay``). The first copies its tile's ``gather_data`` in
the cycle after the tile loads it, when ``gather_valid`` is high, and the
second copies the first in the next cycle, so the sequencer sees every
result exactly two cycles late. The inner column pairs would need only one
stage, but take two as well, so that every result has the same latency.
The ring and the partner links connect the tiles as the specification's
section "Tile operations" describes, and the turn of each bottom tile is
selected by a register loaded from the sequencer's ``ring_width``. Tile
``t0`` gets no ring input.

Paths across the strip
----------------------

The link ports stand at the west and east ends of the strip and the
sequencer at its centre, about 430 um from either end. Buffered wire over
that distance takes about 400 ps at the slow corner, so a path that
crosses it has room for a few gates of logic only. No path therefore runs
more than about 250 um in one cycle, and no flop drives more than about 64
flops that lie far apart. Each stream between an end and the centre
passes a register about halfway, and each ready comes back from a
register. The skid buffer of ``epc_strip_skid`` gives both, so a second
skid buffer serves as a register slice wherever one crossing is too long.
Its output register drives the data and valid, and its ready is the empty
flag of its second entry, so it takes a beat every cycle while its output
is taken. The valid of the second entry selects between that entry and
the input for every output bit, so the skid buffer keeps a copy of it for
each 32 bits of its output register.

==========================================  ==========================================  =======
Path                                        Registers                                   Latency
==========================================  ==========================================  =======
``gout`` to ``dn_tx``                       skid buffer beside the framer               2
                                            (``u_dn_skid``) and a slice halfway to the
                                            east end (``u_dn_slice``)
``eout`` and forwarded beats to             skid buffer beside the framer               2
``up_tx``                                   (``u_up_skid``) and a slice halfway to the
                                            west end (``u_up_slice``)
``up_rx`` FIFO to the Gram parser           slice halfway (``u_up_rx_slice``)           1
forwarded beats from ``dn_rx`` to           skid buffer at the east end                 1
the framer
Gram queue to ``gin``                       skid buffer of Gram staging and a slice     2
                                            halfway (``u_gin_slice``)
eigenvector queue to ``ein``                skid buffer at the centre                   1
tile gather outputs to the sequencer        gather registers beside the tiles and       2
                                            halfway to the centre
channel-row banks to the row register       a register beside each half of the buffer   1
fall of a peer's ready to the control       register at the control's input             1
==========================================  ==========================================  =======

Two kinds of path still run more than 250 um in the placement of run
``top-place-2``: the address and control of each staging bank, which come
from the staging control beside the parsers (about 410 um to Gram staging
and 370 um to eigenvector staging), and the read data of eigenvector
staging on its way to its queue (about 340 um). They have little logic
and were not among the failing paths of the trial route of that
placement. A request register beside each bank would take them apart at
the cost of a cycle on every staged read.

Both framers stand at the centre, next to the sequencer. A forwarded beat
leaves the ``dn_rx`` FIFO only when it can also go upstream, which the
parser judges by the ready of the east skid buffer, and the framer takes
the beat from that buffer a cycle later. The skid buffers and slices in
front of the senders hold framed beats only. The framer pads an aborted
message before its beats reach them, so a job abort leaves them as they
are, and they are emptied with the framers when either peer falls, as is
the slice behind the ``up_rx`` FIFO. The skid buffers in front
of ``gin`` and ``ein`` belong to the staging units and are emptied with
their queues, and the slice in front of ``gin`` with them.

The credit rules are those of the links. A sender counts its credits at
the link and sends only with one, and a receive FIFO returns a credit for
every beat that leaves it, also for a beat that moves on into a skid
buffer.

When a peer's ready falls, the link logic at the edge stops sending and
empties the receive FIFO as soon as the port register shows the fall. The
control registers the fall before it uses it, because the decisions that
the fall stops need the whole cycle at the centre. Its abort, which clears
the parsers, framers and staging, frees the slots and drops the opposite
ready, therefore follows the link logic by two cycles.

Ports and counters
------------------

Every port of the strip is registered at the boundary, except the
precoder ``ready``, which selects between holding and loading the output
register, so that ``prec_out_valid`` and the data stay until a beat is
taken. The outputs fall three ``clk`` cycles after ``rst_n`` falls, two
in its synchronizer and one in the port register.

======================  ================================================
Ports                   Registers
======================  ================================================
``chan_in_*``           valid and data in, ready out; the data register
                        loads only while ready is shown
``prec_out_*``          valid and data out, with a one-beat skid
``up_*``, ``dn_*``      valid, data, credit and ready each way
======================  ================================================

=============  =============================================================
Register       Source
=============  =============================================================
DONE           end of a tail or return job that no abort stopped
ABORTS         slots freed by aborts or passed by
SHIFT          ``job_shift`` of the last tail job, or the header shift of the
               last return job
ERROR          bit 0 mismatch, bit 1 peer fell, bit 2 abort message taken,
               bit 3 unknown kind or wrong direction
STATUS.busy    the sequencer's ``busy``
STATUS.held    slots that are not free
=============  =============================================================

The two counters are 32 bits with the carry kept beside each upper byte, so
no path runs through all 32 bits.
