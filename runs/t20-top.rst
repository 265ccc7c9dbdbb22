Top laid out anew on the mended carrier point (t20)
===================================================

Run t20 lays out revision A's top again from its floorplan, on the netlist
synthesized from the RTL of commit ec35aea, which records each frame's
carrier at the partitions' point (``runs/carrier-point.rst``). The earlier
top layouts (t19 and revision B's tb20) hold the netlist from before that
change, whose carrier could differ from the one that the partitions used.
No ECO patch was made: the top's stages run from the new netlist, and the
partition's layout is p13 (``runs/p13-partition.rst``), whose netlist is
unchanged.

The stages ran as ``make top-final THREADS=8 ABSTRACT_SOURCE=6_final`` at
commit ead6dee from an empty top build folder, with placement on p13's
tree-stage view and every later stage on p13's final views and GDS. The
ECO and final stages are the make targets' own (``flow/scripts/eco.tcl``,
``eco_route.tcl`` and ``final.tcl``), which do what t19's stage scripts of
commit ff747d8 did; t19 had run them outside ``make`` on t16's routed
database. The ECO and final stages then ran again at commit e6af0c3
(below), as ``make top-final THREADS=8 ABSTRACT_SOURCE=6_final -o
part-final -o part-clocks``: the ``-o`` options keep make from redoing
p13's ECO and final stages, whose stamps hold the scripts before that
commit. p13's ECO had found nothing to repair, with setup +2.3 ps and hold
+4.8 ps, the figures that its sign-off gives with the constraints read on
the extracted wires.

The top's netlist::

    e28cf6598cd41576a91c44ec800d0ce46d456c3624ebf0da05ecf1f3caa2c9f7  build/top/1_synth.v

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - cells
     - time
   * - floorplan and grid (bump file equal to ``signoff/froct.power.toml``)
     - n/a
     - n/a
     - 5,068 flops swapped to scan flops
     - 4 min
   * - placement on p13's tree-stage view
     - -34.2 / -2,832.8
     - n/a
     - 26,922
     - 6 min
   * - clock tree (736 hold buffers)
     - -3.4 / -3.4
     - +8.8
     - 30,960
     - 4 min
   * - global route and repair, no congestion marker
     - -2.2 / -4.2
     - +12.7
     - 32,102
     - 23 min
   * - detailed route, 0 markers, on extracted wires
     - -26.4 / -551.9
     - -11.8
     - 32,102
     - 26 min
   * - first ECO (commit ead6dee): port trim (13 steps), spread trim (4), trunk trim (5), 549 cells to SLVT, route of 38 nets
     - +3.5 / 0
     - +1.9
     - 32,121
     - 17 min
   * - ECO at commit e6af0c3: the same trims, 658 cells to SLVT, route of 38 nets
     - +3.5 / 0
     - +1.9
     - 32,121
     - 15 min
   * - final
     - +3.5 / 0
     - +1.9
     - 32,121
     - 3 min

Detailed route took 23 minutes at 8 threads (peak 4.6 GB) and left no
marker (9,725 -> 1,289 -> 951 -> 32 -> 0). The ECO's trims on the routed
wires::

    eco: port registers 293, mean 854.5 ps at SS and 551.1 ps at FF, worst 60.1 and 41.9 ps off it, 34 more than 30.0 ps
    eco: port registers after the trim, worst 28.3 ps off the mean at SS and 28.3 ps at FF
    eco: top registers 4563 over 91.7 ps at SS and 78.2 ps at FF, 274 more than 28.0 ps before the mean
    eco: top registers after the trim, over 81.2 ps at SS and 74.7 ps at FF
    eco: trunk targets 354.0 ps at SS, 241.8 ps at FF, 18 trunk cells, 14 register tree cells to the first branch, distance 23.9 ps
    eco: before, setup -26.4 ps, hold -11.8 ps, 0 pins over the slew limit
    eco: round 1, 658 cells to SLVT, setup 3.5 ps

The reference of the port budgets
---------------------------------

The west inputs' budgets count from the register whose clock arrives
nearest the mean when the SDC is read (``at_mean_arrival``). The first ECO
read the SDC before the extracted wires, took ``u_smp_in.part_data[149]``
(884.2 ps at SS on the estimated clock wires) and saw the west inputs meet
setup by 24.9 ps. A whole ``signoff run`` on that first final database,
which reads the SPEF first, took ``u_depth_combine.operand_pass[144]``
(916.4 ps) and failed, as ``make flat-timing`` did::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.007278 ns (at least 0), smp_data[26] to u_smp_in.data_q[26]$_DFF_P_/D; 13 of 10845 endpoints miss, by 0.04218 ns in all

That run was stopped after its slack check. From commit e6af0c3 the ECO and
final stages read the SDC after the SPEF. The ECO then swapped 658 cells to
SLVT, and a session of the slow corner alone, as sign-off times it, takes
the same reference register and gives the west inputs +3.7 ps
(``u_smp_in.data_q[25]``); the fast corner's session gives hold +1.9 ps.

The final layout is ``doc/images/froct_t20_final.png`` (the spine in
``doc/images/froct_t20_final_spine.png``).

Own checks on p13 and t20
-------------------------

``make targets THREADS=4`` passes every check (``runs/targets.rst``): the
top's registers within 81.3 ps at SS and 74.7 ps at FF, the partitions'
register means -3.6 to +3.6 ps off the top's at SS and -6.7 to +2.2 ps at
FF. ``make scan-shift`` passes through all 80 chains
(``runs/scan-shift.rst``).

Sign-off
--------

``signoff run signoff/froct.toml -j 12 --record`` (signoff 1.6d, about 2 h
20 min, beside the own checks and the hand-off views) on t20 after the ECO
of commit e6af0c3, with p13's views and p13's own PASS report, gave
**SIGNOFF PASS**. The figures it recorded are in ``runs/signoff.csv``::

    PASS  slack        setup/func/SS 0.003474 ns, u_depth_combine.butterfly2[128] to u_depth_combine.combine_data[46]
                       hold/func/FF 0.001869 ns, u_depth_combine.capture_data[224] to u_depth_combine.return_data[0][224]
    PASS  clocks       port_skew/func/SS/clk 0.029026 ns (at most 0.04444), 0 of 293 port registers over
                       port_skew/func/FF/clk 0.028554 ns; clock slew 43.1 ps at TT (at most 60)
    PASS  ir           drop/VDD 1.87 %, drop/VSS 1.82 % (at most 2)
    PASS  drc          258 rules
    PASS  lvs          0 shorts, 0 of 32,611 nets open
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS froct: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Power is 765.5 mW and the die 1,133.3 x 566.8 um (642,298 um2), as in t19;
the netlist has 22,222 cells at synthesis and the layout 32,121.
