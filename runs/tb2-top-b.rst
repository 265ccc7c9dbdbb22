Revision B's top on the fine bin grid (tb2)
===========================================

Run tb2 places and routes revision B's top again from tb1's floorplan and
grid, on pb3's views as ``flow/scripts/abstract.tcl`` now writes them (with
the derates and the top's slews in their checks, ``runs/t16-top.rst``). The
stage scripts of commit 7aaeafa ran outside ``make`` at 6 threads, with
revision A's frozen top netlist.

Cause of tb1's miss
-------------------

Both revisions place the same netlist with the same settings, except for the
channel width. Neither placement has a blockage, region, obstruction or
halo, the spine's rows are the same (y = 264.87 to 293.76 um), and the free
area is about the same (57,204 um2 in A, 58,027 um2 in B). The placer's
own lines differ in the bin grid::

    t15g (A)  [INFO GPL-0027] core area 640,531 um2, ideal bins 2,127,549 -> 2048 x 1024, bins 0.553 x 0.552 um
    tb1  (B)  [INFO GPL-0027] core area 621,269 um2, ideal bins 2,063,570 -> 1024 x 512,  bins 1.106 x 1.072 um

The placer rounds its bin count to a power of two. For a die about twice as
wide as tall it takes 2048 x 1024 only from 2,097,152 ideal bins on. A lies
1.4% above that step, and B's smaller core falls under it. On the coarse
grid the gates of the combine's worst path, 15 in a chain, came out of
global placement 20 to 60 um apart, some over the south partitions
(y = 240.7 to 255.7 um) and some over the north ones (302 to 324 um), and
legalization pushed them to the spine's edge rows. A's same gates form a
chain at x = 679 to 724 um, y = 283 um. tb1's repair started from -1,189 ps,
A's from -332.7 ps.

Global placement alone, from each revision's grid, with only the bin grid
changed:

.. list-table::
   :header-rows: 1

   * - run
     - bins (um)
     - WNS after global placement (ps)
     - combine worst (ps)
     - carrier merge worst (ps)
   * - A, default
     - 0.553 x 0.552
     - -571.9 (a west input, before the port cells move)
     - -344.7
     - +98.2
   * - A, ``-bin_grid_count 1024``
     - 1.106 x 0.552
     - -1,415.3
     - -1,415.3
     - -1,304.8
   * - B, default
     - 1.106 x 1.072
     - -1,517.4
     - -1,517.4
     - -1,019.8
   * - B, ``-bin_grid_count 2048``
     - 0.553 x 0.268
     - -436.6 (a west input)
     - +22.8
     - +43.0

Coarsening A's grid breaks A, and refining B's mends B. Revision B's
settings now fix the count (``place_bin_count 2048`` in
``flow/settings/top_b.tcl``). The option takes one count for both
directions, so A's 2048 x 1024 cannot be asked for exactly, and 2048 is the
count that keeps A's bin width. Revision A is left on the placer's own
choice, so that its signed-off layout rebuilds as it is. It stands 1.4%
above the step, and a core 1.4% smaller would drop it to the coarse grid.

Placement trials with the fix, at 6 threads (old views):

.. list-table::
   :header-rows: 1

   * - run
     - views
     - setup WNS / TNS (ps)
     - worst path
   * - tb1
     - pb3 tree stage
     - -438.5 / -6,143.7
     - ``u_depth_combine.return_data[0][432]`` to ``butterfly1[189]``
   * - with the fix
     - pb3 tree stage
     - +12.1 / 0
     - ``u_part4/dep_est`` to ``u_depth_combine.pipe_busy``
   * - with the fix
     - pb3 final
     - -1.3 / -2.4
     - ``u_core_reset_sync.settled`` to ``u_depth_combine.capture_valid[0]``

With the fix, global placement took 317 s (tb1: 70 s; A: 142 s).

Stages
------

The stage scripts of commits 7aaeafa to a197a52 ran outside ``make`` at 6
threads (7 for the ECO), from tb1's floorplan and grid, with placement on
pb3's new tree-stage view and every later stage on pb3's new final views.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - cells
     - time
   * - placement (2048 x 1024 bins)
     - +6.2 / 0
     - n/a
     - 26,396 at global placement
     - 9 min
   * - clock tree (one delay cell at the register tree's root; a second overshot)
     - -56.2 / -124.1
     - +9.8
     - 31,852
     - 4 min
   * - global route and repair, no overflow
     - 0.0 / 0.0
     - +14.8
     - 32,391
     - 13 min
   * - detailed route, 0 markers, on extracted wires
     - -9.8 / -118.5
     - -7.9
     - 32,391
     - 36 min
   * - ECO: trunk trim (13 swaps), 276 cells to SLVT, 2 hold buffers, slew repair, route of 18 nets
     - +3.4 / 0
     - +3.0
     - 32,400
     - 10 min
   * - final
     - +3.4 / 0
     - +3.0
     - 32,400
     - 4 min

tb1's worst paths now meet: the combine and the carrier merge no longer
bind. The ECO's setup repair ran without tb1's RSZ-0074.

The routed trunk came out 25 to 45 ps late on the top's registers. The trim
took the trunk's cells to SLVT and slowed the register tree's common path
(two of its repeaters to RVT, one to LVT, and the first delay cell to LVT),
which moved the registers by 37.4 ps at SS but only 12.9 ps at FF::

    eco: trunk targets 310.0 ps at SS, 209.2 ps at FF, 18 trunk cells, 10 register tree cells to the first branch, distance 103.9 ps
    eco: trunk step 13, clock_delay_0 to BUFx4_ASAP7_75t_L, distance 28.3 ps
    eco: register tree's first branch moved by 37.4 ps at SS, 12.9 ps at FF

The clock pins end 14.5 ps early to 4.7 ps late at SS and 6.9 to 16.1 ps
late at FF, against the targets' 10 ps. An RVT cell slows far more at SS
than at FF, so swaps move the two corners apart; closing both needs the
trunk matched on its routed wires, or a tree stage whose estimate matches
the router.

The final layout is ``doc/images/froct_b_tb2_final.png``: the north row
ends 2.13 um under the reduced outline, with 10 um channels.
