Top on p11 with derated views and a trimmed trunk (t16)
======================================================

Run t16 rebuilds the top on p11 from t15h's grid, for the two misses that
the project's own checks found on t15h: flat timing's setup at SS into the
west column's partitions (-33.3 ps) and the targets' clock offset of the
partitions (+14.6 ps against 10 ps). The top's own sign-off had met both on
the same layout.

The views' checks
-----------------

Flat timing's worst path, ``u_regs.part_ctl_data[207]`` to
``u_part4/ctl_value[15]``, and the top's sign-off on the same layout agree
up to the partition's pin (1,496.9 ps) and on the trunk to its clock pin
(1,207.7 and 1,209.7 ps). They differ inside the partition. Flat timing
requires the data at the pin 282.9 ps after the clock pin's edge; the
view's setup check is -328.2 ps, 45.3 ps later::

    view    u_part4/clk 1209.68, uncertainty -27.00, library setup time 328.21
            data required 1510.89, arrival 1496.86, slack 14.03
    flat    u_part4/ctl_value[15]/CLK 1691.80, setup -16.24, required 1648.60,
            arrival at D 1681.90, slack -33.30

Timed alone on p11's final database and SPEF at SS, the same input gives
exactly the view's -328.2 ps once ``unset_timing_derate`` is given, and
-295.4 ps with the derates: ``write_timing_model`` leaves
``set_timing_derate`` out, so every check in the views lacked the derates'
share of the partition's clock (about 500 ps) and of the input's path. The
rest of the gap, about 12 ps, came from the pins' slews. Without a driving
cell the view is written with the pins switching in zero time, where t15h's
trunk gives the clock pins 37.5 ps and the inputs 20 ps at the median and
89 ps at the 90th percentile (159 ps at most).

``flow/scripts/abstract.tcl`` now sets the pins' slews (SS views: clock
35 ps, inputs 80 ps; FF view: clock 30 ps, inputs 0 ps), measures each
input's worst setup and hold slack with and without the derates (input
delays counted from the clock's edge, since the spine budgets count from a
register's derated clock), and adds the difference to that input's checks.
All 336 checks are shifted in each view. On t15h, timed as sign-off times
it with the new views:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - old views
     - new views
     - flat timing
   * - ``ctl_data[15]`` setup check at SS
     - -328.2
     - -278.2
     - -282.9
   * - setup WNS at SS (``u_part4/ctl_data[15]``)
     - +14.0
     - -36.0
     - -33.3
   * - hold WNS at FF (``u_part1/rst_n`` with new views)
     - +5.4
     - -3.1
     - +1.3 (into the partitions)

The new views are within 3 to 4 ps of flat timing, on the pessimistic
side, so the top's own flow now sees the misses that flat timing found.

Trunk trim on the routed wires
------------------------------

t15h's routed trunk reached its four columns' clock pins at 344.2 to
361.7 ps at SS, where the tree stage's estimate had put them within 0.6 ps.
The ECO now trims the trunk before its repair (``block_trunk_trim`` in
``flow/settings/top_a_route.tcl``). Trunk cells, and the cells from the
clock port to the register tree's first branch, move one flavour step at a
time (RVT, LVT, SLVT share a layout, so no wire changes). Each step takes
the swap that most lowers the clock pins' distance from their target, the
worst plus the root mean square over SS and FF. The target is the top's
register mean less the partition's insertion as its view gives it, taken
midway between early and late arrival as ``tools/check_clocks.tcl`` takes
it. Timed on t15h's final database, three swaps put the pins within 4.2 ps
of the target at SS and 8.8 ps at FF.

t16's first ECO stopped at the first swap with ``[ERROR ODB-0368] Attempt to
change master of dont_touch instance block_trunk_0``: the tree's cells are
held from repair. The trim lifts the hold for each swap and sets it again.
On t16's routed wires the trunk came out late on the top's registers, and
six swaps to SLVT brought it back::

    eco: trunk targets 332.0 ps at SS, 230.7 ps at FF, 18 trunk cells, 12 register tree cells to the first branch, distance 65.2 ps
    eco: trunk step 6, block_trunk_14 to BUFx16f_ASAP7_75t_SL, distance 16.1 ps
    eco: trunk u_part0/clk at 329.0 ps at SS, 221.3 ps at FF
    eco: trunk u_part3/clk at 337.2 ps at SS, 240.6 ps at FF

The pins end 3.1 ps early to 5.5 ps late at SS and 9.5 ps early to 9.9 ps
late at FF. The FF spread (19.4 ps) is twice the SS spread, so the columns'
wires do not scale alike between the corners, and the swaps cannot close
both.

Hold the repair left
--------------------

The ECO's hold repair left ``u_smp_in.part_data[19]/SI`` (a scan shift path
from ``u_smp_in.data_q[0]`` whose capture leaf sits behind five delay cells)
at -13.4 ps at FF and added no cell::

    [INFO RSZ-0046] Found 6 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -13.406 | -20.190 | u_smp_in.part_data[19]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Up to three rounds now put an HB2 in front of every endpoint still under the
hold margin (two cells in t16, hold +2.7 ps after them). A first version of
the trim stored its arrivals under the name of the stage's start time, and
both ECOs stopped at ``report_stage``; the name is now its own.

Stages
------

The stage scripts of commits ef04485 to a197a52 ran outside ``make`` at 8
threads (7 for the ECO), from t15h's floorplan and grid, with placement on
p11's new tree-stage view and every later stage on p11's new final views.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - cells
     - time
   * - placement
     - -26.8 / -4,550.2
     - n/a
     - 27,109
     - 5 min
   * - clock tree (three delay cells at the register tree's root, 8 ps short of the target)
     - -25.7 / -81.1
     - +8.3
     - 31,496
     - 4 min
   * - global route and repair, no overflow
     - -0.0 / -0.0
     - -4.8
     - 33,148
     - 23 min
   * - detailed route, 0 markers, on extracted wires
     - -27.6 / -736.2
     - -6.7
     - 33,148
     - 28 min
   * - ECO: trunk trim (6 swaps), 690 cells to SLVT, 2 hold cells, route of 13 nets
     - +3.3 / 0
     - +0.9
     - 33,155
     - 10 min
   * - final
     - +3.3 / 0
     - +0.9
     - 33,155
     - 4 min

Global route's repair took 23 minutes (t15h: 9), because the new views ask
more of the paths into the partitions: ``u_part4/ctl_data[7]`` ends it at
+0.1 ps.

The final layout is ``doc/images/froct_t16_final.png``.

Sign-off
--------

``signoff run signoff/froct.toml -D top=build/top16 -j 10 --record`` (a first
run beside revision B's was stopped by the kernel's out-of-memory killer)
gave SIGNOFF FAIL with 27 checks passed. Setup and hold pass at every
corner (36 of 36 slack items), as do DRC, LVS, IR, electrical and routing::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.049601 ns (at most 0.04444), u_smp_in.data_q[10]$_DFF_P_/CLK at 0.7896, mean 0.8392; 19 of 293 port registers over
    FAIL  levels       0 of 1 items passed
            fail froct_part: no run of its own has judged this GDS

The west input registers' leaves came out of routing 50 ps before the
mean, as the targets' top skew shows (``runs/targets.rst``); their leaves
need the same trim on routed wires as the trunk. ``levels`` failed because
the partition's report of its own whole run was no longer in
``build/signoff/froct_part``; p11 was not run again.
