Revision B's top on pb3 (tb1)
=============================

Run tb1 lays out revision B's top for the first time past the floorplan,
from revision A's frozen top netlist (commit 7cc1316) on the views of
revision B's partition pb3, with the scripts of commit 3d8ed6a run as
stage scripts outside ``make`` at 3 to 4 threads. It was built mainly to
give the pin comparison a routed revision B database, and it does not meet
timing.

Floorplan
---------

The floorplan stage gives a die of 1,133.28 x 549.72 um (622,987 um2),
97.0% of revision A's height of 566.76 um, with 9.984 um channels, the
spine at revision A's place (y = 264.3 to 294.3 um) and the south row
raised by 11.07 um above the die's edge. The die is inside the goal of
``signoff/froct_b.toml``, which now counts from revision A's present
height (623,028 um2; the goal had been written for the 565.7 um of an
earlier revision A).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS / THS (ps)
   * - placement on pb3's final views
     - -438.1 / -6,303
     - n/a
   * - placement on pb3's tree-stage view (as ``make`` places)
     - -438.5 / -6,144
     - n/a
   * - clock tree, trunk balance of commit 8f3599e
     - -436.2 / -2,147
     - -40.2 / -6,472
   * - clock tree, trunk balance by single steps (commit 3d8ed6a)
     - -436.2 / -2,147
     - -7.9 / -82
   * - global route and repair (15 minutes, no overflow)
     - -438.5 / -1,994
     - -9.0 / -119
   * - detailed route (40 minutes, 0 markers), on extracted wires
     - -368.3 / -1,392
     - -12.9 / -144
   * - ECO, threshold-voltage swaps (493 cells)
     - -366.7
     - not measured

The first tree stage's balance put six delay cells on the register tree
and left it 66.4 ps past its target (1,009.1 against 942.7 ps), which
made the hold misses at FF; the balance by single steps stopped at three
cells, 1.2 ps past it. The ECO's setup repair then stopped with an error of
the repair tool on a net whose global route reaches only one of its two
pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_34920_/Y' and net '_18501_' at grid (640965, 283575): found route to 1 pins, expected 2

so no final database, GDS or sign-off run exists for tb1.

The misses
----------

The worst paths are the top's deep datapaths that also bind revision A
(``runs/t15-top.rst``): ``u_depth_combine.return_data[0][432]`` to
``butterfly1[189]`` (-438.5 ps at global route, 22 SLVT cells) and the carrier
merge's sums (``u_carrier_merge.quad_sum[33]`` at -253.2 ps after the tree).
On the combine's path a repair buffer of placement (``place1440``, a
BUFx12f) stands at (570.0, 332.1) um in the middle channel north of the
spine, and the last gate's wire to its register takes 183 ps. Placement
with timing-driven passes at overflows 0.5, 0.3, 0.2 and 0.15 ended at
-994.3 ps (``u_depth_combine.twiddled[130]`` to ``butterfly2[206]``). The
cause of revision B's placement being so much worse than revision A's on
the same netlist was not found.
