Top on p11: port leaves on the mean, channel waypoints and a repeatable placement (t15)
======================================================================================

Run t15 rebuilds the top on p11 to clear t14's three classes of sign-off
misses (``runs/t14-top.rst``): setup and port skew at the west input
registers, slew on nets along the die's south edge, and a placement that
could not be repeated from the final views. Every trial ran as the stage
scripts at 4 threads outside ``make``, from t14's floorplan and grid, which
are the same as the scripts of this run give.

Port leaves on the mean
-----------------------

t14's sign-off missed setup by 34.6 ps at ``u_smp_in.data_q[11]`` and port
skew by 15.9 ps at ``u_smp_in.frame_q``, both because the port registers'
leaves were balanced 25 ps ahead of the other leaves
(``clock_port_offset``). t13 had needed that offset for hold at the same
registers; t14's register tree, SLVT with a repeater every 50 um, left
+17.7 ps of hold there at global route. The offset is now 0.

Channel waypoints
-----------------

The ten slew misses of t14 (worst ``wire9473/A``, 1.384 ns against
0.32 ns) lay on nets that ran 277 um along the die's south edge. One of
them, traced in t14's tree-stage database::

    UP wire7327: u_depth_combine.capture_data[99] (1010.9,264.9) -> wire6341 (955.1,264.9)
      -> wire7469 (904.1,265.1) -> wire6340 (857.1,201.7) -> wire6339 (847.6,152.3)
      -> wire6338 (847.6,102.6) -> wire7328 (847.6,88.0)
    DOWN wire7327: wire6337 (570.8,53.2) -> output5255 (570.0,0.8) -> ports {scan_out[69]}

The net from the end of scan chain 69 in the spine to its pin at the foot of
the middle channel turned down the east channel, crossed the partition
column between the channels at y = 88 um and came down the middle channel.
Long-wire repair buffers a net along its Steiner tree; where the tree's
corner lies at the die's edge, its buffers fall over a partition, where no
row is, and legalization moves them back to the channels and the edge
strip. Global route's repair then took the net to the south strip
(``wire9474`` at x = 847.6 um and ``wire9473`` at x = 570.8 um, both at
y = 1.5 um), still 277 um apart, and the ECO's slew repair added a BUFx2
at the far end.

Placement now gives the net of every pin in a channel of the south or north
edge a buffer where its channel meets the spine
(``flow/scripts/port_waypoints.tcl``, 167 buffers in t15), so that the net
climbs its channel straight and runs along the spine from there. Global
route's repair on t15h inserted 152 buffers on 97 nets in 9 minutes, where
t14's inserted 280 on 174 nets in 54 minutes.

Placement on the partition's tree-stage view
--------------------------------------------

t14's own placement on p11's final views missed setup by 132.6 ps at
``u_depth_combine.partial_high[27]``. The trials below each changed one
thing that could shorten the combine's wires, judged at placement and the
tree stage:

.. list-table::
   :header-rows: 1

   * - run
     - change from t15a
     - placement WNS / TNS (ps)
     - tree stage WNS / hold (ps)
     - worst endpoint at placement
   * - t15a
     - waypoints, on p11's final views
     - -132.6 / -27,442
     - -157.0 / +3.9
     - ``u_depth_combine.partial_high[27]``
   * - t15b
     - placement density 0.65
     - -521.3 / -17,159
     - not run
     - ``u_depth_combine.partial_high[27]``
   * - t15c
     - placement density 0.75
     - -526.6 / -44,447
     - not run
     - ``u_depth_combine.partial_high[27]``
   * - t15d
     - timing-driven passes at overflows 0.5, 0.3, 0.2 and 0.15
     - -222.9 / -4,830
     - -251.8 / +10.1
     - ``u_carrier_merge.beat_sum[33]``
   * - t15e
     - timing-driven nets 30% (default 10%)
     - -132.6 / -27,442
     - not run
     - ``u_depth_combine.partial_high[27]``
   * - t15f
     - timing-driven passes at the flow's stock overflows (0.79 to 0.15)
     - -364.6 / -7,199
     - -380.2 / +5.6
     - ``u_carrier_merge.pair_sum[29]``
   * - t15g
     - placed on the timing view of p11's tree stage
     - -24.4 / -219
     - -17.2 / +7.5
     - ``u_depth_combine.partial_high[27]``

The top's deep datapaths (the combine's eighth-turn products and
butterflies, the carrier merge's sums; 20 to 22 SLVT cells) have almost no
margin of their own, and placement's timing-driven pass and repair put a
different one of them in front at each small change. Denser placement did
not shorten them. More timing-driven passes cut the total by a factor of
six but left the worst path 90 ps further out. The cause of the spread
between the views was not found. The flow now places the top on the timing
view that the partition's tree stage gives (``make part-tree-view``, slow
corner), which a rebuild writes from the same database, so that the
top's placement repeats; the tree and later stages read the final views.

The trunk's balance
-------------------

t15g's tree stage left the partitions' registers 12.2 ps before the top's
at SS (``tools/check_clocks.tcl`` on estimated wires; limit 10 ps). The
trunk's balance had added delay cells in batches sized by the average of
the cells so far: the first cell also takes the register tree off the
port's net and added 12.9 ps, the next three added 65.5 ps, and the tree
ended 29.4 ps past its target. After the first batch the cells now go in one
at a time, each step sized by the last cell, and the last is taken out
again where it overshoots by more than it gained. t15h (t15g's placement)
ended with three cells, 7.7 ps past the target.

``tools/check_clocks.tcl`` also read p11's register mean as 548.9 ps at SS
where the views give 501.4 ps: the partition's constraints drive its clock
port from a BUFx2, which the views leave out and a trunk buffer replaces at
the top. The check now drops the driving cells at the partition, and reads
504.4 ps at SS and 311.8 ps at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - t14 setup / hold (ps)
     - t15h setup / hold (ps)
     - t15h partitions' offset at SS / FF (ps)
   * - placement (ideal clocks)
     - -35.0 / n/a
     - -24.4 / n/a
     - n/a
   * - clock tree and repair
     - -19.9 / +8.2
     - -20.1 / +9.4
     - +8.8 / +6.4
   * - global route and repair
     - -1.2 / +9.9
     - -15.9 / +15.0
     - not measured

Detailed route, ECO and final
-----------------------------

Detailed route of t15h took 22 minutes at 6 threads and left no marker
after 5 iterations::

    10,326 -> 1,327 -> 799 -> 9 -> 0

The ECO swapped 735 cells to SLVT in two rounds and found no pin over the
slew limit and no net to route again (t14: 6 slew and 9 hold buffers).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - cells
   * - global route and repair
     - -15.9 / -20
     - +15.0
     - 32,336
   * - detailed route, on extracted wires
     - -35.8 / -799
     - +5.4
     - 32,336
   * - ECO (threshold-voltage swaps only) and final
     - +7.8 / 0
     - +5.4
     - 32,336

The final layout is ``doc/images/froct_t15_final.png``: the scan and
control nets climb the three channels straight, and none runs along the
south edge.

Sign-off
--------

``signoff run signoff/froct.toml -D top=build/top15h -j 12 --record``
(1 h 44 min, DRC most of it) gives SIGNOFF PASS with 29 checks passed and
frozen, antenna, rebuilt, faults and record not applicable, after the
pending rows of t14's electrical, slack, clocks and DRC misses were
removed::

    slack setup/func/SS | 0.007826 ns (at least 0), u_depth_combine.return_data[0][339]$_DFF_P_/QN to u_depth_combine.butterfly1[212]$_SDFF_PN1_/D
    slack hold/func/FF | 0.005365 ns (at least 0), u_part2/dep_data[10] to u_depth_combine.capture_data[74]$_DFF_P_/D
    clocks port_skew/func/SS/clk | 0.03272 ns (at most 0.04444), u_smp_in.data_q[10]$_DFF_P_/CLK at 0.8187, mean 0.8515; 0 of 293 port registers over
    electrical slew/func/SS | 0 pins over; worst u_depth_combine.u_cg_combine.u_icg_copy_73/SE 0.293 ns (at most 0.32)
    ir drop/VDD | 1.8706 % (at most 2), 13.1 mV at u_part1 (423.48, 131.943)
    ir drop/VSS | 1.8174 % (at most 2), 12.7 mV at u_part4 (137.16, 426.333)
    drc deck | ran 258 rules; markers in .../drc/violations.txt
    goals die_area_um2 | 6.423e+05 (at most 6.46e+05)
    SIGNOFF PASS froct: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The DRC deck ran on 1,300 of the die's 6,498 windows, and its markers lie
in 19 rules that stock blocks break too (t11 failed on M9.W.5 at its 5 um
M9 straps; the M9 straps are 2 um again). An earlier whole run on the same
files was stopped after about half an hour, once electrical and slack had passed
and failed only on the pending rows above them.

On the same pair, ``make scan-shift`` passes through all 80 chains and
``make xcheck`` passes, while ``make flat-timing`` misses setup by 33.3 ps
into the west column's partitions and ``make targets`` misses the 10 ps
target for the partitions' clock offset by 4.6 ps at SS
(``runs/flat-timing.rst``, ``runs/targets.rst``). Both come from the routed
trunk, whose four columns reach their partitions 17.5 ps apart; a trunk
matched on routed wires, or a trim of its columns by ECO, has not been
tried.
