Mutant survivors
================

The mutant check draws 30 mutants over all modules and 20 more in control
logic. At commit 4be3c6b the top's draw caught 30 of 30 and 19 of 20, and
at commit c13e9d1 (the top RTL of commit ec35aea, with the ``carrier_point``
run) 29 of 30 and 18 of 20. A shift phase in the bench's
``test_mode`` run caught 30 of 30 and 18 of 20 (commit db77b66), but it
reached inside the design and was taken out again (below). At
commit 97b6ff5 the partition's draw caught 28 of 30 and 17 of 20 (both
with ``signoff run ... --only mutants``). The survivors below stay listed
until a test shows them. Their numbers are those of the partition's draw at
commit f3f346d, where 24, 101 and 107 stood; the later draw numbers them
23, 102 and 108.

.. list-table::
   :header-rows: 1

   * - level, number
     - mutant
     - why no port-level test shows it yet
   * - top 103 (commit c13e9d1)
     - bit 3 of the reset value of ``remaining`` in an engine's
       ``xf_pulse_delay`` inverted
     - equivalent: the output is ``busy && remaining == 0``, the reset
       clears ``busy``, and ``busy`` rises only with a load of
       ``remaining``, so its reset value never reaches the output.
       ``make mutant-proofs`` proves it unbounded (SymbiYosys, abc pdr)
       for DELAY 1 to 64 and 96, with any reset value at every reset, and
       its two control copies fail as they must (195 of 195 verdicts as
       expected)
   * - top 15 (commit c13e9d1)
     - the test enable of a partition's clock gate stuck at 0
     - no port shows it at the RTL; the layout's scan shift does (below)
   * - top 95 (94 at commit c13e9d1)
     - ``disp_mul`` ``sum_valid`` stuck at 1
     - the extra valid re-packs held values into slots of the packing word,
       which the next row's first values overwrite before the word is
       written, so the working memory never changes
   * - partition 14
     - working-memory clock gate on the inverted clock
     - no working-memory bank is accessed in two consecutive cycles, so the
       early read data is never used
   * - partition 24
     - an extra buffer-0 read while an odd frame is read laterally
     - the extra read disturbs no capture data; frame gaps of 6,000 to
       6,003 cycles, which cover all four sample phases, all pass
   * - partition 94
     - the held table write stays pending
     - it rewrites the value that the entry already holds
   * - partition 101 and 107
     - corner-turn and engine clock-gate enables stuck or inverted during
       reset
     - they change only when the clocks run, and the core reset in
       mid-window followed by checked frames passes

Top 15 (the test enable of partition 1's engine gate stuck at 0) survives
because no port shows it at the RTL: ``scan_en`` reaches only the clock
gates' test enables there, since the chains exist only in the layout, and
the RTL's units step on their own enables as well as on the gated clocks.
Commit db77b66 ended the ``test_mode`` run with 64 cycles of ``scan_en``
high and a check bound to every ``ICGx1_ASAP7_75t_R`` that each gate passes
every edge; ``signoff --only bench,mutants`` then caught mutant 15 (30 of
30). Sign-off's ``design`` check fails that bench (``bench/inside: 1 places
where the bench reaches inside the design: tb/froct_tb_gates.svh:40 bind
ICGx1_ASAP7_75t_R``, seen in revision B's partition run at commit 90f8104),
so the phase was taken out again, and the bench is that of commit 17da8bd.
Mutant 15 stays listed as a survivor of the sign-off's draw. The chains'
own test shows it on the layout: ``tools/scan_shift/scan_shift.py --level
part`` (the partition half of ``make scan-shift``) on p13's final netlist
with one edit, the engine gate's ``SE`` tied to ``1'b0``
(``u_cg_engine/u_icg``), failed all 8 partition chains (488 to 542
mismatches each, first at shift cycle 1,020 to 1,026, the engine's
registers holding wrong bits), where the unedited netlist passes.
