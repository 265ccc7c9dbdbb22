Revision B partition rebuilt for the mended top (pb4)
=====================================================

Run pb4 hardens revision B's partition again, because pb3's databases were
lost with an earlier machine and revision B's top has to be laid out anew on
the mended top netlist (``runs/tb21-top-b.rst``). The partition's netlist
did not change with that mend: revision A's synthesized netlist is the same
to the byte (``c45d45e6...``, ``build/part/1_synth.v``), and revision B
takes it as it is. The stages ran as ``make part-b-final part-b-clocks
part-b-tree-view THREADS=8`` at commit e7864bd from an empty
``build/part_b``, with revision A's synthesis stamp kept.

Every stage repeats pb2's and pb3's figures exactly:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - cells
     - time
   * - placement (density 0.65)
     - +3.8 / 0
     - n/a
     - 78,320
     - 11 min
   * - clock tree and repair
     - +2.3 / 0
     - +13.5
     - 84,330
     - 5 min
   * - global route and repair, no congestion marker
     - +2.3 / 0
     - +11.8
     - 86,969
     - 42 min
   * - detailed route, 0 markers, on extracted wires
     - +2.5 / 0
     - +11.3
     - 86,969
     - 65 min
   * - ECO (``eco: nothing to repair``) and final
     - +2.5 / 0
     - +11.3
     - 86,969
     - 5 min

Detailed route ran at 8 threads with a peak of 36.7 GB; a sign-off run of
the top's bench, mutants and gate-level simulation ran beside the global
route. The final netlist's hash is ``349cf6ec...``
(``build/part_b/6_final.v``).

Sign-off
--------

``signoff run signoff/froct_part_b.toml -j 6 --record`` (signoff 1.6d, about
an hour, beside tb21's stages and then tb21's sign-off) at commit 9455e33
ends with::

    SIGNOFF OPEN froct_part_b (not signed off): 27 passed; open: frozen; not applicable: antenna, rebuilt, levels, goals, faults, record

Every check but ``frozen`` passes: setup +2.5 ps at SS
(``u_wm_ctrl/bank_enable[6]`` to the working memory's clock gate), hold
+10.7 ps, port skew 25.8 ps at SS against 44.4 ps, clock slew 39.7 ps at TT,
IR drop 0.43% on VDD and 0.49% on VSS, DRC (258 rules) and LVS clean, power
92.75 mW on the workload at TT. ``frozen``'s logic item counts the 8,169
registers that the layout swaps for scan flops as changed, the same count as
on pb3; it is the ``tool:`` row ``froct_part_b:frozen:logic`` of
``signoff/pending``, and the run's ``equiv`` proves pb4's final netlist equal
to revision A's synthesized one (6 of 6 items). The run's figures equal
pb3's in ``runs/signoff.csv``.

Two earlier whole runs were stopped: the one at commit db77b66 after
``gatesim`` had failed the bench's new shift phase, and the one at commit
90f8104 after ``design`` had failed the same bench, which bound a check
inside the design (``runs/mutants.rst``). The bench of commit 17da8bd was
restored before this run.
