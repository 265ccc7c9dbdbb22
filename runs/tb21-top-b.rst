Revision B's top laid out anew on the mended carrier point (tb21)
=================================================================

Run tb21 lays out revision B's top from its floorplan on the mended top
netlist, the one that revision A's t20 holds (``e28cf659...``,
``build/top/1_synth.v``, from the RTL of commit ec35aea; see
``runs/carrier-point.rst``). Revision B's earlier top, tb20, held the
netlist from before that change, and its databases were lost with an
earlier machine. The partition is pb4 (``runs/pb4-partition-b.rst``).
The stages ran as ``make top-b-final THREADS=8 ABSTRACT_SOURCE=6_final``
with the flow scripts of commit e7864bd from an empty ``build/top_b``, with placement on pb4's tree-stage view
and every later stage on pb4's final views and GDS. The ECO and final stages
ran again with the net split below (``flow/scripts/eco.tcl`` of commit
d63e985), as ``make
top-b-final THREADS=8 ABSTRACT_SOURCE=6_final -o part-b-final -o
part-b-clocks -o part-b-eco``: the ``-o`` options keep make from redoing
pb4's ECO, whose stamp holds ``eco.tcl`` before the split and which found
nothing to repair, and the partition's sign-off was reading pb4's files.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - cells
     - time
   * - floorplan and grid (M8 every 6 um, channel-only strip rows)
     - n/a
     - n/a
     - 5,068 flops swapped to scan flops
     - 4 min
   * - placement on pb4's tree-stage view (2048 x 1024 bins)
     - -13.9 / -18.6
     - n/a
     - 26,185
     - 9 min
   * - clock tree and hold repair
     - -46.0 / -51.0
     - +9.1
     - 31,386
     - 3 min
   * - global route and repair, no congestion marker
     - -1.4 / -2.8
     - +6.4
     - 31,774
     - 8 min
   * - detailed route, 0 markers, on extracted wires
     - -11.8 / -166.3
     - -10.4
     - 31,774
     - 18 min
   * - ECO: port trim (7 steps), spread trim (14), trunk trim (13), 242 cells to SLVT, one net split, route of 2 nets
     - +2.2 / 0
     - +3.0
     - 31,775
     - 11 min
   * - final
     - +2.2 / 0
     - +3.0
     - 31,775
     - 3 min

After the tree stage the worst path was ``u_depth_combine.pipe_busy``
(-46.0 ps), the OR of the partitions' valid bits across the spine; global
route's repair took it back. Detailed route ran at 8 threads (peak 4.6 GB)
and left no marker (8,830 -> 942 -> 469 -> 7 -> 5 -> 5 -> 0); its worst
paths were the west inputs (``smp_data[7]`` to ``u_smp_in.data_q[7]``,
-11.8 ps) and hold at FF. The ECO's trims on the routed wires::

    eco: port registers 293, mean 838.1 ps at SS and 539.0 ps at FF, worst 31.2 and 24.1 ps off it, 4 more than 30.0 ps
    eco: port registers after the trim, worst 28.9 ps off the mean at SS and 23.7 ps at FF
    eco: top registers 4563 over 49.4 ps at SS and 39.8 ps at FF, 13 more than 28.0 ps before the mean
    eco: top registers after the trim, over 45.9 ps at SS and 38.3 ps at FF
    eco: trunk targets 330.0 ps at SS, 222.6 ps at FF, 18 trunk cells, 12 register tree cells to the first branch, distance 82.8 ps
    eco: before, setup -14.1 ps, hold 7.0 ps, 1 pins over the slew limit
    eco: round 1, 241 cells to SLVT, setup 3.9 ps
    eco: split wire5912/A, BUFx16f_ASAP7_75t_SL at (860.9, 196.3) um

The west inputs, tb20's miss (-17.1 ps after its ECO, from delay cells at
the ``u_smp_in.data_q`` D pins), end at +2.2 ps (``smp_data[28]``); this
ECO added no hold cell, and hold ends at +3.0 ps (``u_smp_in.data_q[31]``).

The slew pin
------------

The first ECO at commit e7864bd's scripts ended with setup +2.2 ps and hold
+3.0 ps, but one pin over the slew limit on the extracted wires::

    wire5912/A                            320.00  329.58   -9.58 (VIOLATED)

``wire5912`` is a repeater of the spine's east end (a BUFx16f at x = 854 um,
y = 128 um) whose input net comes 137 um down the east channel on M3 from
``wire10133`` (BUFx16f, SLVT already); its neighbours in the channel took
M5. The ECO's ``repair_design`` ran without estimated parasitics for the
incremental route (``EST-0027 no estimated parasitics. Using wire load
models``), counted 3 nets and added no cell. From commit d63e985
``flow/scripts/eco.tcl`` takes the pins still over the slew limit on the
extracted wires and puts a buffer halfway between each one's driver and the
pin; the buffer is legalized with the other new cells and both nets are
routed with the touched ones. On tb21 it added ``eco_split_0``, the ECO's
route took 10 minutes to 0 markers, and a session on the final database
with its extracted wires at SS and FF (``report_check_types -max_slew
-max_capacitance -violators``) lists no pin. Revision A's ECO (t20) had no
pin over the limit, so the split does nothing there. Commit 2bd03a7 puts
the split's and the hold cells' insertion into one procedure; its
``eco.tcl``, run alone at 2 threads on a copy of tb21's routed database,
printed the same trims, swaps and split as above (``eco: split
wire5912/A, BUFx16f_ASAP7_75t_SL at (860.9, 196.3) um``, ``eco: 1 nets
unrouted``); its route stage was not run on that copy.

The final layout is ``doc/images/froct_b_tb21_final.png`` (the spine in
``doc/images/froct_b_tb21_final_spine.png``).

Own checks on pb4 and tb21
--------------------------

``make flat-timing`` meets setup and hold in both modes at both corners
(setup +1.7 ps at SS into ``u_part0``, hold +3.0 ps at FF at
``smp_data[31]``; ``runs/flat-timing.rst``). ``make scan-shift`` passes
through all 80 chains (``runs/scan-shift.rst``). ``make targets`` fails only
the partitions' clock offset, -10.5 to -3.9 ps at SS and +2.4 to +14.6 ps
at FF against 10 ps (``runs/targets.rst``).

Sign-off
--------

The first ``signoff run signoff/froct_b.toml -j 9 --record``, started at
commit 2bd03a7 beside pb4's sign-off run at 6 jobs, was killed by the
kernel for memory seven minutes in (its Python process held 14 GB, with
two Yosys runs of 2.3 GB and pb4's run beside it), after ``lock``,
``size``, ``structure``, ``design``, ``equiv``, ``bench`` and ``coverage``
had passed and ``frozen`` had stayed open on its ``tool:`` row (5,076
changes). It ran again alone at 14 jobs from commit bde9cf2's tree.
The second run, ``signoff run signoff/froct_b.toml -j 14 --record``
(signoff 1.6d, 1 h 44 min, with pb4's report of commit 9455e33's run),
ends with::

    SIGNOFF OPEN froct_b (not signed off): 28 passed; open: frozen, levels; not applicable: antenna, rebuilt, faults, record

Every other check passes::

    PASS  slack        setup/func/SS 0.003106 ns, smp_data[28] to u_smp_in.data_q[28]
                       hold/func/FF 0.003041 ns, smp_data[31] to u_smp_in.data_q[31]
    PASS  clocks       port_skew/func/SS/clk 0.020018 ns (at most 0.04444), 0 of 293 port registers over
                       slew/func/TT 52.812 ps (at most 60); tb20: 69.7 ps on 4 pins
    PASS  electrical   slew/func/SS 0 pins over; worst wire5943/A 0.3124 ns (at most 0.32)
    PASS  ir           drop/VDD 1.5296 %, drop/VSS 1.5957 % (at most 2)
    PASS  drc          258 rules; lvs 0 shorts, 0 of 32265 nets open
    PASS  power        763.7 mW on the workload at TT

``frozen`` stays open on its ``tool:`` row (5,076 changes, the scan flops
that the layout swaps in), and ``levels`` is open because pb4's report
says OPEN, on the same kind of row at the partition's level. Revision B is
therefore not signed off: its two open items are the ``tool:`` rows of
``signoff/pending``, which no layout change can close. The figures are in
``runs/signoff.csv``.

