power-1: power of release 1.1 by group and by unit
==================================================

``make power`` now also breaks each level's standard-cell power down by
group and by unit, at idle and at full load (``doc/verification.rst``,
section "Breakdown by group and by unit"). This run applies it to the
layouts of release 1.1, before any change for power. A fresh build of
169a34e (``make tile top-eco-route``, 10 minutes) gave the released
layouts byte for byte (tile ``final.def`` b1978b9fd57d4504, top
``eco_route.def`` 8f5db85c53b522bf, as in ``runs/release-1.rst``), and
``make power`` gave the figures of release 1.1 again: 130.341 mW at full
load, 9.769 mW at partial load and 5.917 mW at idle. The whole report is
``runs/reports/power_1.txt``.

Tile
----

Power of one tile on average over the 16 instances (the level's total is
16 times these figures):

======================  ==========  ==========  =========  =======
Group                   Idle, mW    Full, mW    Share      Cells
======================  ==========  ==========  =========  =======
clock network           0.0616      0.9419      12.5%      390
sequential              0.0037      2.4031      31.9%      5,562
combinational           0.0000      3.1971      42.4%      24,288
hold buffers            0.0000      0.0766      1.0%       2,072
repeaters               0.0000      0.8862      11.7%      2,706
leakage                 0.0438      0.0387      0.5%       35,018
total                   0.1091      7.5436
======================  ==========  ==========  =========  =======

======================  ==========  ==========  =========
Unit                    Idle, mW    Full, mW    Share
======================  ==========  ==========  =========
clock tree              0.0637      0.9437      12.5%
G column                0.0075      0.3502      4.6%
V column                0.0004      0.0531      0.7%
MAC unit 0              0.0096      2.5855      34.3%
MAC unit 1              0.0105      2.3981      31.8%
APPLY buffers           0.0032      0.3241      4.3%
port registers          0.0070      0.6239      8.3%
control                 0.0072      0.2651      3.5%
======================  ==========  ==========  =========

Top
---

======================  ==========  ==========  =========  =======
Group                   Idle, mW    Full, mW    Share      Cells
======================  ==========  ==========  =========  =======
clock network           3.039       3.542       36.7%      1,855
sequential              1.022       2.304       23.9%      17,125
combinational           0.017       1.044       10.8%      35,468
hold buffers            0.000       0.047       0.5%       6,231
repeaters               0.001       2.586       26.8%      24,660
leakage                 0.092       0.120       1.2%       85,339
total                   4.171       9.643
======================  ==========  ==========  =========  =======

==============================  ==========  ==========  =========
Unit                            Idle, mW    Full, mW    Share
==============================  ==========  ==========  =========
clock tree                      3.046       3.549       36.8%
CORDIC unit                     0.030       1.315       13.6%
divider                         0.034       0.063       0.7%
sequencer                       0.255       0.670       6.9%
registers                       0.066       0.066       0.7%
link ports                      0.301       0.379       3.9%
row ports                       0.176       0.184       1.9%
strip control and SRAM ports    0.263       3.418       35.4%
==============================  ==========  ==========  =========

The rows of each kind add up to the level's total within 0.000% at both
loads. ``make power-check-bad`` drops the tile's clock tree rows at full
load from a copy of the breakdown, and the summary then fails as it must::

   power: FAIL epc_tile full: unit 'clock tree' has 0 scopes, expected 16
   power: FAIL epc_tile full: the unit rows add up to 105.5983 mW, the level's total is 120.6973 mW (12.51%, tolerance 0.5%)
   power check on a bad breakdown: failed as it must

Further readings
----------------

These come from the same activity files and netlists, read by hand for
tile ``u_tile_t0`` at full load, and are not part of ``make power``:

* The full-load window is 10,698 cycles. The tile's root clock gate is
  open in 6,539 of them (61%). Each MAC unit's gate is open in 5,189
  (48.5%), while an operation is issued in 4,723 (44.1%), in 124 bursts.
* MAC unit 0 by pipeline stage, each stage with the logic that feeds its
  registers: stage 0 (operand and Booth digit registers) 0.46 mW, stage
  1 (the four 32 x 20 products and their carry-save registers) 1.59 mW,
  stage 2 0.28 mW, stage 3 0.16 mW, accumulator slots 0.09 mW.
* The tile's clock network by the gate above each cell: the trees behind
  the two MAC units' gates take 0.485 mW, the tree between the root gate
  and the inner gates 0.195 mW with the root gate, the port registers'
  gates and trees 0.12 mW, and the column entries' gates 0.015 mW.
* 73% of the tile's 1,385 hold-buffer chains lie on scan paths (QN to
  SI), where they switch with the flop that drives them. Hold buffers
  are 1.0% of the tile's power and 0.5% of the top's.

Causes and expected savings
---------------------------

Written before any change, from the tables above. Savings are at full
load, for all 16 tiles where the tile is meant.

==  =================================================  ==================  =============================
#   Cause                                              Expected saving     Change to judge
==  =================================================  ==================  =============================
1   Each MAC unit clocks all its pipeline registers    0.3 mW a tile,      a clock gate for each stage,
    while any operation is in flight, 4.4% of the      about 4.5 mW        opened by the valid operation
    window more than it issues, and stage 0 loads      (3.5%)              that the stage takes in
    zero operands in those cycles, so the products
    fall to zero and rise again at every burst
2   The tile's tree is LVT with BUFx12f at most        0.1 mW a tile,      smaller sink-cluster drivers,
    leaves (183 of 322 buffers), each driving about    about 1.6 mW        within the top's insertion
    25 clock pins; its cells take 0.36 mW a tile of    (1.2%)              budget (535.7 ps of 595)
    internal power
3   Cells on paths with margin keep the size and Vt    up to 2% of the     power recovery by sizing and
    that repair gave them; leakage is only 0.5%        tiles' dynamic      Vt, on the tile's routed
                                                       power               database
4   Hold buffers, 6,231 in the top and 2,072 in each   at most 1.3 mW      none for power
    tile                                               (1.0%) if all went
5   The top's tree runs at idle: 3.04 of its           up to 2 mW at       none for full load; idle
    4.17 mW idle                                       idle, about 0 at    holds with margin
                                                       full load
6   Repeaters of setup repair and port buffers         not estimated       none: they follow from the
    (tile 11.7%, top 26.8%)                                                timing of the MAC and strip
==  =================================================  ==================  =============================

The three changes together are expected to give 5% to 6%, short of the
10% of release 1.2. Most of the tile's power lies in the products of
issued operations (stage 1 is 42% of the tile), whose operands the
function and the cycle counts fix.
