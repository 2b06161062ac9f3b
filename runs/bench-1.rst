bench-1: first passing bench, coverage and mutants
==================================================

With all units assembled, the sign-off command's bench check passed all
twelve runs on commit 5035e29, then its coverage and mutant checks on the
same RTL::

   PASS  bench        16 of 16 items passed, 72 s
   figures: bench_tail_cycles=10472 bench_relay_cycles=781
   PASS  coverage     3 of 3 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 558 s

=====================  ===========  ===========
Figure                 Value        Bound
=====================  ===========  ===========
tail_cycles            10,472       11,000
relay_cycles           781          800
RTL simulation time    24.3 s       40 s
=====================  ===========  ===========

Six mutants survived, four of 30 over all modules and two of 20 in control
logic, which the bars allow: a sigma2 bit that no case sets, positive
saturation of an imaginary MAC result in tile b0, the zero padding of
precoder rows after an abort, the CORDIC product load, a staged D-beat
address bit and a Gram-slot flag. Each gets a better test. The relay
figure leaves 19 cycles of margin, because the tile's Y and P formation
and the UADD round trip cost about 150 cycles more than the plan's table.

bench-2
-------

After the survivors' tests and the pipelining of the paths across the die
(commit ef39f5d), all twelve runs pass again with ``tail_cycles`` = 10,578
and ``relay_cycles`` = 792. A new mutant draw on commit 68207b9 caught 29
of 30 over all modules and 19 of 20 in control logic, with line coverage
at 95.7% and branch coverage at 94.5%.
