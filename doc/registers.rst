Register unit
=============

The register unit ``epc_registers`` is the AHB-Lite slave of the node. It
holds CTRL, LAYERS and SIGMA2 on ``hclk`` and keeps copies of them on
``clk`` for the sequencer. It keeps the error bits on ``clk`` and a copy
of the status, the error bits and the counters on ``hclk`` for reads. Two
handshakes join the clock domains, one in each direction, and a reset
exchange keeps both ends of each handshake in step when either reset is
asserted. The register map is given in the interface document, section
"Registers".

Ports
-----

=========================  ====  ======  ==========================================
Port                       Dir   Clock   Use
=========================  ====  ======  ==========================================
``hclk``, ``hresetn``      in            fabric clock and its reset, released on
                                         ``hclk``
``clk``, ``rst_n``         in            core clock and the synchronized core reset
``scan_en``                in            test enable of the clock gates
``ahb_*``                  both  hclk    AHB-Lite slave, as at the top ports;
                                         ``ahb_hburst``, ``ahb_hprot`` are unused
``cfg_enable``             out   clk     CTRL[0]
``cfg_role[1:0]``          out   clk     CTRL[2:1]
``cfg_layers[4:0]``        out   clk     LAYERS
``cfg_sigma2[31:0]``       out   clk     SIGMA2
``cfg_realign``            out   clk     one-cycle pulse for each NEXT_SUBBAND
                                         write that reaches the core
``cfg_next_subband[4:0]``  out   clk     the value of that write, valid with
                                         the pulse
``cfg_loaded``             out   clk     the copies hold the registers' values
                                         since the last core reset
``status_busy``            in    clk     STATUS[3]
``status_held[4:0]``       in    clk     STATUS[8:4]
``status_up_link``         in    clk     STATUS[1]
``status_dn_link``         in    clk     STATUS[2]
``error_set[3:0]``         in    clk     one-cycle pulses that set ERROR bits
``done_count[31:0]``       in    clk     DONE
``abort_count[31:0]``      in    clk     ABORTS
``last_shift[5:0]``        in    clk     SHIFT
``status_next[4:0]``       in    clk     NEXT_SUBBAND as read
=========================  ====  ======  ==========================================

STATUS[0] is ``cfg_loaded`` as the unit sees it. The core should raise its
link readies only once ``cfg_loaded`` is high.

Bus timing
----------

The slave answers every transfer that it is selected for as follows. A
data cycle ends at a rising edge of ``hclk`` with ``ahb_hreadyout`` high,
and the cycles below include that last one.

=================================================  ===========  ========
Transfer                                           Data cycles  Response
=================================================  ===========  ========
read of a listed register                          2            OKAY
write of CTRL, ERROR or a read-only register       1            OKAY
write of LAYERS (1 to 16), SIGMA2 (not 0) or       2            OKAY
NEXT_SUBBAND (0 to 17)
write of LAYERS (0 or above 16), SIGMA2 (0) or     3            ERROR
NEXT_SUBBAND (above 17)
other sizes, unlisted or unaligned addresses       2            ERROR
=================================================  ===========  ========

Writes of LAYERS, SIGMA2 and NEXT_SUBBAND take a wait state because their
data decides the response. ``ahb_hwdata`` arrives 2.0 ns into the 4.0 ns cycle and the
response must leave 2.0 ns before its end, so no logic fits between them.
Every accepted write takes effect at the end of its first data cycle.
``ahb_hreadyout`` and ``ahb_hresp`` come straight from flops, and
``ahb_hrdata`` is an AND-OR selection of register flops by a one-hot
select that is loaded in the address phase. A write to a read-only
register changes nothing.

Configuration path
------------------

The fabric side has two slots, each holding a whole configuration word of
50 bits: the enable, the role, L, ``sigma2``, the ERROR bits that are to
be cleared, and a NEXT_SUBBAND value with a flag that marks a write of
it. When a register is written, the newest values go into the free slot
whose turn it is, in the same cycle, and the slot's request toggle
changes. The slot is held until the core side toggles the matching
acknowledge. The core side takes the slots in turn and loads its copies
through a clock gate that the synchronized request enables.

A write reaches the copies 3 ``clk`` cycles after the end of its first
data cycle when a slot is free, and 4 if a synchronizer stage resolves a
cycle late. When both slots are in flight, the older was sent at least two
``hclk`` cycles before the write, and its acknowledge frees it for the new
word within 3 ``hclk`` cycles of the write, 5 if both synchronizers resolve
late. The worst case is therefore 3 x 4.0 ns + 4 x 1.017 ns = 16.1 ns, or
15.8 ``clk`` cycles, against the specification's 16. In simulation, writes
reached the copies within 6 cycles.

Status path
-----------

The core side takes a status word of 88 bits (STATUS, ERROR, DONE, ABORTS,
SHIFT and NEXT_SUBBAND) whenever its previous word has been acknowledged,
and toggles its request. The fabric side loads the word through a clock gate within 3
``hclk`` cycles, 4 with a late synchronizer stage, and acknowledges it. A
new word follows within 5 ``clk`` cycles of the acknowledge, so the copy
that a read returns was taken at most 9 ``hclk`` cycles before, against
the specification's 32. In simulation, no copy of DONE was older than 32
``clk`` cycles (8 ``hclk`` cycles).

Error bits
----------

The ERROR bits are held on ``clk`` so that a set and a clear meet in one
core cycle, where the set wins. A write of ERROR adds its ones to a
pending clear mask on ``hclk``. The mask travels in the next configuration
word and leaves the pending mask as the word is sent, so every clear is
applied once. Reads of ERROR return the status copy, so a read that
follows a clear can still show the bit for up to 9 ``hclk`` cycles.

NEXT_SUBBAND writes
-------------------

A NEXT_SUBBAND write is an event, not a level, so that neither a fabric
reset nor a later configuration word renumbers the subbands. The write
sets a pending flag beside the written value on ``hclk``. The flag travels
in the next configuration word and leaves the pending flag as the word is
sent, and the core side turns a word with the flag into one pulse on
``cfg_realign`` with the value on ``cfg_next_subband``. The row buffer
holds the value until the next subband starts. Reads of NEXT_SUBBAND return
``status_next`` through the status copy, which is the number that the row
buffer will give the next subband, not the last value written.

Resets
------

The two ends of the handshakes each hold a reset request and an echo,
which cross through two-flop synchronizers. A side whose reset is asserted
raises its request, holds its echo low and stops, but keeps its handshake
state until the other side echoes the request. The other side stops and
clears its own state when it sees the request, and echoes it once it is
out of its own reset. The requesting side then clears its state and drops
the request, the other side drops its echo, and both resume. When both
resets overlap, each side waits for the other's echo, so the exchange ends
only after both resets have ended.

A side never clears its state while the other side may still act on it,
so no toggle is seen to move back and no older slot is applied again.
After the exchange, each side waits until it sees the other side's
handshake bits at zero before it resumes, because these can arrive later
than the end of the exchange. The exchange does not depend on the ratio of
the clocks or on the length of a reset pulse.

============================  =========================================  ==========================================
Reset                         Fabric side                                Core side
============================  =========================================  ==========================================
``hresetn`` alone             registers and the pending clear mask go    ERROR bits cleared. The copies keep their
                              to their reset values, ``ahb_hreadyout``   values until the reset values arrive,
                              is high, the ERROR copy reads 0 and the    within 8 ``hclk`` cycles of ``hresetn``
                              other status copies keep their values      rising, and ``cfg_loaded`` stays high.
                              until a new word arrives.
``rst_n`` alone               registers keep their values and writes     copies at reset values and ``cfg_loaded``
                              are accepted. STATUS, DONE, ABORTS and     low. The copies are loaded from the
                              SHIFT read 0 once the core reset is        registers within 34 ``clk`` cycles of
                              seen, ERROR keeps its value.               ``rst_n`` rising.
============================  =========================================  ==========================================

A transfer in the first ``hclk`` cycle after ``hresetn`` rises is accepted,
and a write made then or while the core is in reset reaches the copies
after the exchange. A pending NEXT_SUBBAND flag is dropped by
``hresetn``, and a flag in a slot that a core reset stops is put back into
the pending flag like an error clear, so a NEXT_SUBBAND write made while
the core is in reset numbers the first subband after it. A write that the core side took just before it saw
``hresetn`` can take effect for the few cycles until the reset values
arrive. An error clear that is in flight when a core reset stops the
handshake is put back into the pending mask and sent again, so it may be
applied twice, which leaves the bits cleared.

Power-up
--------

The synchronizers, the handshake toggles and the slots have no reset.
Each side's own reset sets only its reset request to 1 and its echo to 0,
and the exchange then clears the handshake toggles on each side from the
other side's request. A side that leaves its reset reads known values only
if the other side's request and echo have already passed its
synchronizers. Both resets must therefore be asserted together at
power-up, with both clocks running.

The core side is the tighter case. Its flops first act out of reset at the
seventh ``clk`` edge after ``rst_n`` falls at the top: four cycles of the
shortest ``rst_n``, two in the reset synchronizer and one for the flops
that it resets. The fabric side's request and echo must reach it through
two synchronizer stages before that edge, so the first rising edge of
``hclk`` with ``hresetn`` low must come within four ``clk`` cycles
(4.07 ns) of the resets being asserted. A running ``hclk`` of 4.0 ns meets
this at any phase, but only by 0.07 ns less the flop delays, so a slower
fabric clock needs a longer ``rst_n``. In the other direction the core
side's request and echo are set by the third ``clk`` edge, and a
``hresetn`` of three ``hclk`` cycles is enough for the fabric side to read
them through its synchronizers.

The echo is held low during its own side's reset because the other side
decides on it first as it leaves its reset, where its request falls on the
echo. An echo without a reset value would let the core side leave a short
reset on an unknown value, which then passes into the clear of its toggles
and stays in the toggle handshake.

Holding the echo low does not change a reset of one side alone. The other
side has no request to echo then, so the echo of the side in reset is
already low. When a reset starts while the other side is still requesting,
the echo can fall before the other side has seen it. That side is then
still stopped by its own request, and waits for the echo that follows the
reset. If it saw the echo and dropped its request first, it resumes when
the echo falls and stops again when the new request arrives, as if the
reset had started a cycle after the exchange ended. The side in reset is
stopped throughout and holds its state until it sees the echo, and any
slot that the other side sent meanwhile is put back like every slot in
flight, so no toggle is seen to move back.

The handshake toggles are deliberately not reset by their own side's
reset. A core reset that set ``ack`` to 0 at once would let the fabric
side see an acknowledge fall before it sees the reset request, take the
slot for delivered and lose the error clears and the NEXT_SUBBAND flag
that it carries.

Clock domain crossings
----------------------

=====================================  ================  ===================================
Signals                                Direction         Scheme
=====================================  ================  ===================================
reset request and echo of each side    both ways         two-flop synchronizer
configuration request toggles (2)      ``hclk`` to       two-flop synchronizer
                                       ``clk``
configuration acknowledges (2)         ``clk`` to        two-flop synchronizer
                                       ``hclk``
status request, status acknowledge     both ways         two-flop synchronizer
configuration slots (2 x 50 bits)      ``hclk`` to       held while their request is in
                                       ``clk``           flight, loaded through the copy
                                                         clock gate
status word (88 bits)                  ``clk`` to        held while its request is in
                                       ``hclk``          flight, loaded through the status
                                                         clock gate
=====================================  ================  ===================================

Every signal that enters a synchronizer comes straight from a flop of the
other domain. The top's constraints bound each crossing to one ``clk``
period, so the held words settle well before the synchronized request
enables their capture. The following entries suit the top's sign-off
configuration, with the unit placed as ``u_registers``:

.. code-block:: toml

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_registers.u_host_reset.request", "u_registers.u_host_reset.echo",
           "u_registers.u_host.request", "u_registers.u_host.ack"]
   reason = "register unit, fabric to core: reset exchange and handshake toggles, two flops each"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_registers.u_core_reset.request", "u_registers.u_core_reset.echo",
           "u_registers.u_core.ack", "u_registers.u_core.request"]
   reason = "register unit, core to fabric: reset exchange and handshake toggles, two flops each"

   [[crossing]]
   scheme = "qualified"
   from = ["u_registers.u_host.slot0", "u_registers.u_host.slot1"]
   reason = "configuration slots, held while the request is in flight and loaded by the synchronized request"

   [[crossing]]
   scheme = "qualified"
   from = ["u_registers.u_core.held"]
   reason = "status word, held while the request is in flight and loaded by the synchronized request"

Tests
-----

You run the unit tests of the register unit, the chain links and the
shared wrappers with ``make -f tests/unit/links/Makefile``. Each bench
prints its steps and ends with a PASS line, and the make file fails on a
missing one.

==============  =============================================================
Target          Content
==============  =============================================================
``lint``        team lint rules and Verilator warnings on every module
``common``      SRAM wrappers and models, clock gate, both synchronizers
``links``       credits, link up and down, flush, peer down, the 16-cycle
                drop, each side's reset in mid-traffic, random stalls
``registers``   every register, ERROR responses, wait states, write latency,
                status age, the set-and-clear race, each reset alone in
                mid-traffic, both resets overlapping, a transfer in the first
                cycle after each reset, an error clear that meets a core
                reset, and NEXT_SUBBAND writes with one pulse each, refused
                values and a write during a core reset. A side out of its
                reset must never read an unknown reset request or echo, nor
                an unknown toggle while it is not stopped
``four_state``  the three benches in four states, with no control output
                unknown after reset, and the register bench again from
                the shortest resets at power-up (4 cycles each), released
                together and with either reset held longer
==============  =============================================================

The register bench runs at the functional clocks, at equal clocks and with
a fabric clock faster than the core clock. Each run is repeated with a
synchronizer model whose first stage settles a cycle late at random, which
stands in for metastability.
