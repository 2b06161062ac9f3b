bench-3: the bench after the strip pipelining and the subband realignment
==========================================================================

bench-3 ran the top's twelve bench runs on the RTL of commit 71e07fa, in
which the paths across the strip were pipelined and the register
NEXT_SUBBAND was added (review R22), with
``signoff run signoff/epc_top.toml --only design,bench``. Eleven runs
passed. The ``registers`` run failed, because the bench still probed
0x024 as a reserved address::

   fail run/test=registers: BENCH FAIL: 2 failed checks, first at register
   port, 1449000: write of 0x024, size 2 did not get a two-cycle ERROR response

The new gather stage and row registers alone took ``relay_cycles`` to
820. A two-entry queue behind the gather register, which lets the
sequencer issue a UADD every cycle at L = 16, brought it back under the
limit.

=====================  ================  ==============  ======
Figure                 bench-2           bench-3         Limit
=====================  ================  ==============  ======
``tail_cycles``        10,578            10,698          11,000
``relay_cycles``       792               790             800
forward, return        303, 489          291, 499        -
=====================  ================  ==============  ======

bench-4
-------

The bench was then taught the register and the subband mismatch rule
(commit after b0eaad6). All twelve runs pass, with the same two figures.
The mutant check first caught 29 of 30 mutants: a mutant in the up-link
eigenvector sender that can lose an abort requested while a message is
under way survived. The ``mismatch`` run now sends its stray Gram message
while the node passes eigenvectors upstream, and the next draw caught 30
of 30 over all modules and 19 of 20 in control logic. A copy of the bench
that ignores NEXT_SUBBAND writes fails ``registers``, ``reset_core`` and
``mismatch``. Coverage was not measured in this run.
