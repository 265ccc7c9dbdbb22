Partition rebuilt from the sources for the top's new layout (p13)
===============================================================

Run p13 rebuilds revision A's partition from an empty build folder on a
newly installed machine of the same kind, at commit 7576126, with ``make
part-final part-clocks THREADS=8 ABSTRACT_SOURCE=6_final``, then ``make -j3
part-abstract THREADS=8 ABSTRACT_SOURCE=6_final`` (one corner a session)
and ``make part-tree-view THREADS=8``. The carrier point's mend changes the
top's RTL only, so the partition's RTL, stage scripts and settings are
those of p11; p13 gives the top run t20 (``runs/t20-top.rst``) its views
and GDS.

Synthesis gave the frozen netlist to the byte::

    c45d45e63cc1fb486aa2cadf5fb4e2c16a206f35207f2d1b15c80736d7e94d81  build/part/1_synth.v

Placement and the tree stage repeated p11's figures exactly. Global route
took another course again, as it did between p10 and p11: its repair
inserted 377 hold buffers (p11: 226), and every later stage differs a
little.

.. list-table::
   :header-rows: 1

   * - stage
     - p11 setup WNS / hold WNS (ps)
     - p13 setup WNS / hold WNS (ps)
     - p13 cells
     - p13 time
   * - synthesis
     - n/a
     - n/a
     - 76,306
     - 4 min
   * - placement (ideal clocks)
     - -16.1 / n/a
     - -16.1 / n/a
     - 79,148
     - 12 min
   * - clock tree and repair
     - +2.7 / +13.5
     - +2.7 / +13.5
     - 84,930
     - 6 min
   * - global route and repair, no congestion marker
     - +16.5 / +14.9
     - +9.7 / +14.9
     - 87,240
     - 35 min
   * - detailed route, on extracted wires
     - -1.5 / +7.0
     - +2.3 / +4.8
     - 87,240
     - 82 min
   * - ECO (nothing to repair) and final
     - +12.5 / +7.0
     - +2.3 / +4.8
     - 87,240
     - 10 min

Detailed route took 82 minutes at 8 threads (the router's peak 37.3 GB)
and left no marker::

    29,085 -> 5,568 -> 4,181 -> 143 -> 16 -> 1 -> 1 -> 0

Sign-off
--------

``signoff run signoff/froct_part.toml -j 6 --record`` (signoff 1.6d, 81
minutes, beside the top's stages at 8 threads) ends with::

    SIGNOFF PASS froct_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - p11
     - p13
   * - setup at SS
     - +12.5 ps
     - +2.3 ps
   * - hold (worst corner, FF)
     - +6.4 ps
     - +4.8 ps
   * - standard-cell area
     - 11,623.7 um2
     - 11,627.0 um2
   * - utilization of the core
     - 47.8%
     - 47.8%
   * - power
     - 93.27 mW
     - 93.27 mW
   * - die
     - 72,511 um2
     - 72,511 um2
   * - worst slew (limit 320 ps)
     - 280.3 ps
     - 297.8 ps
   * - port registers from their mean at SS, clock slew at TT
     - 20.4 ps, 44.0 ps
     - 21.7 ps, 43.8 ps
   * - IR drop, VDD and VSS
     - 0.44% and 0.50%
     - 0.44% and 0.50%

``runs/signoff.csv`` holds p13's figures. The views that the top reads
(``build/part``) come from p13's final database and extracted SPEF. The
layout picture of p13's final stage is ``doc/images/froct_part_route.png``.
