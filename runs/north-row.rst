North row one step low
======================

The first routed run of commit 51fedc8 passed timing (+18.0 ps setup, +6.0
ps hold) but the floorplan check of the final design failed twelve items:

::

   FAIL  macros: factor_a 0 flush with the north edge
   ...
   FAIL  macros: vector 3 flush with the north edge
   floorplan check: 155 passed, 12 failed

The new outline puts the core's top at 170.64 um, so the north row's lower
edge is exactly 128.64 um, a multiple of the 48 nm pin grid. The floorplan
rounds that height down to the grid in floating point, which gave one step
less, and every north bank stood 48 nm below the edge. The rounding now
allows for that error (commit b69dbba). The next run passed all 167 items,
at +22.3 ps setup and +1.3 ps hold.
