Mutant survivors
================

The mutant check draws 30 mutants over all modules and 20 more in control
logic. At commit 4be3c6b the top's draw caught 30 of 30 and 19 of 20, and
at commit c13e9d1 (the top RTL of commit ec35aea, with the ``carrier_point``
run) 29 of 30 and 18 of 20. With the shift phase of the bench's
``test_mode`` run (below, commit of this record), ``signoff run
signoff/froct.toml --only bench,coverage,mutants,gatesim`` on the same RTL
caught 30 of 30 and 18 of 20, and passed ``bench`` (14 of 14),
``coverage`` and ``gatesim`` (20 of 20, on t20's synthesized and final
netlists). At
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

Top 15 (the test enable of partition 1's engine gate stuck at 0) survived
at commit c13e9d1 because no run raised ``scan_en``. The ``test_mode`` run
now ends with a shift phase: 64 cycles with ``scan_en`` high, in which a
check bound to every ``ICGx1_ASAP7_75t_R`` (``tb/froct_tb_gates.svh``)
requires each gate to pass every clock edge. In the mutant run above,
``test=test_mode`` caught mutant 15.

The RTL has 25 gates, and the check binds to all of them. The sign-off's
gate-level runs write a netlist's cells as logic, so the check binds to the
partitions' 24 gates when the top is a netlist and to the combine's gate
alone when the partitions are; the run asks for at least one checked gate.
A layout's chains shift the registers in that phase, so the monitors pause,
the design's own assertions (the functional mode's invariants) are off from
its start, and the run ends with it. Two first versions failed: one asked
for 25 gates and failed ``gatesim`` on t20's netlists with 24; the next
asked for 24, and the partition's ``gatesim`` of revision B's sign-off run
(pb4, commit db77b66) failed with 1 gate on the synthesized netlist and, on
the final one, with the combine's assertion on ``pipe_busy``, whose inputs
the partitions' chains had shifted.
