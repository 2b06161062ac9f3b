top-floorplan-1: top floorplan on a provisional tile
====================================================

The top's floorplan, pin and power-grid scripts were tried on a
provisional tile abstract of 88 x 63 um with the planned pin sides,
because the tile's own abstract did not exist yet. The top was synthesized
with the tile as a black box (43,409 cells, 9,868 flops, 15,357 um2 with
the SRAMs), then floorplanned, placed and globally routed.

The first strip, with 8 um bands of cells above and below the 84 um
SRAMs, overflowed by 80,000 to 140,000 tracks over the SRAMs. A band of 10
um still overflowed, and 14 um was clear, so the strip is 112 um tall.
With the channel-row banks 120 or 200 um apart, the centre logic's wiring
overflowed over the inner banks; with the banks split 280 um apart around
the centre the result was:

==============================  =============================
Figure                          Value
==============================  =============================
die                             734.8 x 245.4 um
global-route overflow           387 tracks, 0.3% of the die above 100%
static drop estimate            VDD 0.76%, VSS 1.23% (budget 2%)
macros                          25 inside the core, on grid, no overlap
==============================  =============================

The drop is an estimate with assumed powers (tiles 3 mW, SRAMs 5 mW, strip
10 mW) and bumps on a 50 um grid. Everything here rests on the provisional
abstract and must be redone on the real tile, which is larger.
