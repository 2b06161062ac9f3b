top-signoff-2: whole sign-off of the top
========================================

The whole sign-off ran once on the layout of top-eco-2 (the routed top
of top-route-2 after both ECO rounds, flow of commit 10c185f, frozen RTL
f75a442), with the tile of tile-route-2, after ``signoff/pending`` had
lost the rows that the second ECO met::

   signoff run signoff/epc_top.toml -D top_dir=build/epc_top_r3 --record -j 14 --out build/signoff_top_full

It took 107 minutes and ended in ``SIGNOFF PASS epc_top: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record``. Its verdict lines
and notes are in ``runs/reports/epc_top_signoff.txt`` and its figures in
``runs/signoff.csv``.

====================================  =====================================
Check                                 Figure
====================================  =====================================
setup, func, SS / TT / FF             +30.6 / +203.7 / +277.3 ps
hold, func and shift, SS / TT / FF    +6.4 / +2.3 / +0.9 ps, all on
                                      ``u_gram_rx.hot_q[12]`` to the scan
                                      input of
                                      ``u_gram_staging.read_last[1]``
slew, worst                           260 ps at a tile port against its
                                      291 ps limit (SS); 266 ps elsewhere
clock latency, skew, port registers   566 ps, 46 ps, 24.8 ps from the mean
                                      (FF; limit 50.9 ps)
clock slew                            35.6 ps (limit 60 ps)
static drop                           1.71% on VDD, 1.33% on VSS
power, top workload with the tiles    198.0 mW at TT
DRC                                   0 markers judged in 546 of 2,728
                                      windows (54 minutes); 394,711 markers
                                      in 15 rules that stock blocks break
LVS                                   0 opens in 108,958 nets, 0 shorts,
                                      every port labelled
equivalence, rtl                      pass; 104 of 58,588 compare points
                                      rest on 20,000 random cycles
mutants                               30 of 30, control 19 of 20
coverage                              95.9% lines, 94.8% branches
====================================  =====================================

The control mutant that survives sets ``product_load`` to 1 in the load of
``u_sequencer.u_cordic.product_im_low``. That register is read only in
the cycle after a load, when both versions hold the value of the load, so
no output can see the mutant. Sign-off did not try survivors for that
("the design is too large"). ``python3 tests/mutants/product_load.py``
proves it on the product and result stages cut out with free inputs
(Yosys, temporal induction of length 2), and fails as it should with
``--bad``.

The DRC ran on the windows that the command draws. A run with another
``--seed`` would judge others; none was made.
