Rakvere-FROCT design review
===========================

The plan was reviewed against the requirements before design work began.
Each finding below was shown with a concrete failing case. R1 to R8 come
from the first review of the plan, S1 to S6 from a second one. Every fix is
part of the specification in ``plan.rst`` and ``interface.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The engine delivers bins 32 apart in consecutive positions. Packing
       the masked spectrum in natural order puts a word's four bins up to
       80 positions apart (carrier 20: bins 0 to 3 at positions 0, 64, 16
       and 80), which needs about 1,500 bits of holding storage or a
       read-modify-write per value, about 10,200 accesses a frame.
     - medium
     - Whole words are written in output order, two groups of four
       positions to a word, and the inverse reads one value a cycle in
       natural order: 96 accesses a row. Rows m, m + 1 and m + 2 meet in a
       cycle and lie in different banks.
     - Bench run ``gaps`` with the carrier at 1, 32 and 63 against the
       model; an assertion in the memory controllers that no macro takes
       two requests in one cycle.
   * - R2
     - A ring reset alone zeroes the write FIFO's write pointer while the
       read pointer stays at 5, so the core replays three old writes. A core
       reset alone after six writes replays them out of order.
     - high
     - Both pointers are held at zero while either domain is in reset, each
       side using a synchronized copy of the other's reset. Posted writes
       not yet applied are lost.
     - Bench runs ``core_reset`` and ``ring_reset``, each in the middle of
       back-to-back register writes, then a read-back of every register.
   * - R3
     - Header and data are plain words under ``ring_in_valid``. After a
       reset released in mid-packet the station takes a data beat as a
       header, and the next station pairs a forwarded header with the wrong
       beat.
     - high
     - ``ring_in_first`` and ``ring_out_first`` mark each header. A header
       whose data beat does not follow at once is dropped.
     - Bench run ``ring_reset``: reset asserted and released in mid-packet
       at the fastest packet rate, every later packet checked.
   * - R4
     - The station learns of a core reset late and answers from a stale
       mirror. A write 10 to 20 ns after ``rst_n`` falls is marked done into
       a core in reset, and a read right after a ring reset returns zeros.
     - medium
     - The ring-domain flag ``core_ready`` is cleared by either reset and
       set only after a mirror refresh that began after both resets ended.
       Core registers are refused with NACK while it is clear.
     - Bench runs ``core_reset`` and ``ring_reset``: accesses during and
       right after each reset, checked for NACK or the current value.
   * - R5
     - A frame mark in the first cycle after reset is lost in the reset
       synchronizer, and the expected window never appears. The same holds
       for a ring packet.
     - medium
     - A reset ends at the third rising edge of its clock after its pin
       rises. Marks and packets before that edge are ignored, and one
       exactly at it is taken.
     - Bench runs ``core_reset`` and ``ring_reset``: a frame mark and a ring
       header exactly at the end of each reset.
   * - R6
     - With a 498 um die the north row reaches the edge. At 48% it ends at
       488.3 um against a reduced outline of 483.1 um, and a partition as
       wide as the die is still 3.8 um over.
     - high
     - An 8 um strip above the north row in revision A (die about 1,016 x
       506 um, reduced outline 490.8 um), recomputed from measured areas at
       RTL freeze.
     - The floorplan check of the top (strip and outline), and the pin and
       outline comparison of revision B.
   * - R7
     - A 60 um band and two 84 um macro tiers with halos need about 230 um,
       and the 48% partition of revision B is about 224 um tall.
     - medium
     - The floorplan script derives the band height from the outline:
       about 60 um in revision A and 50 um in revision B.
     - The partition floorplan of revision B, with the floorplan check.
   * - R8
     - With the clock entering at the middle of the south edge, about 356 ps
       of trunk latency counted from an ideal clock leaves the 400 ps east
       budget about 10 ps short.
     - none
     - No fault: port budgets count from the mean clock arrival at the port
       registers, so the trunk latency cancels. ``smp_in`` and ``vol_out``
       hang on ungated branches to keep their arrivals within the port-skew
       limit.
     - Placed and routed port timing of the top in ``func`` at SS and FF.
   * - S1
     - The samples are real, so a lateral component at bin k has a conjugate
       at 128 - k. With the carrier at 24 the window [c - 32, c + 31] keeps
       bins 120 to 127 and 0 to 55, so a component at bin 5 and its
       conjugate at 123 both pass, and the depth transform shows a mirror
       peak of equal height. At carrier 32 bin 0 passes.
     - high
     - The filter also removes bin 0 and bins 64 to 127. The zeros stay in
       their places in the 64-value band, so memory layout and schedule do
       not change.
     - Model test of mirror suppression; bench run ``gaps`` with the carrier
       at 1, 32 and 63.
   * - S2
     - A core reset of 8 cycles (7 ns) is shorter than a ring cycle. The
       ring side can miss it, and the core leaves reset with a read pointer
       of 0 against a write pointer of 3, replaying old writes into cleared
       registers.
     - high
     - Each domain's reset is latched as a request, and that domain's FIFO
       side stays in reset until the other domain acknowledges that its
       pointer is zero. No minimum pulse width is needed.
     - Bench run ``core_reset``: an 8-cycle pulse during back-to-back
       writes, then a read-back of every register.
   * - S3
     - A table write from the ring meets a row's phasor read in the same
       cycle. The ``ctl`` port has no ready signal, so either the row gets a
       wrong phasor or the write is lost while the ring reported it done.
     - medium
     - The row read has priority. The write waits in a one-entry buffer for
       the next free cycle, and every later read gets the new entry. Ring
       writes are far enough apart for one entry.
     - Bench run ``table_update``: the whole table rewritten during a
       frame's lateral phase, the next frame checked against the model.
   * - S4
     - No scaling was defined for the three transforms that share 16-bit
       storage. An unscaled forward transform overflows, and a second 1/128
       in the inverse loses seven bits; the two readings differ by 128 at
       the east port.
     - medium
     - Forward 1/128, inverse unscaled with saturation, depth 1/64 and
       combine 1/8, with rounding and saturation at every stage, defined in
       ``interface.rst``.
     - Model tests against a floating-point transform; every bench run that
       compares output with the model; ``table_update`` with full-scale
       data.
   * - S5
     - The order of depth bins within an output line was not defined. The
       engine delivers q in digit-reversed order, and a natural-order
       reading at the volume engine takes bin 16 for bin 1.
     - medium
     - Cycle n of a line carries q = rev4(n), stated in the port
       description. No reorder buffer is needed.
     - Every bench run that compares output with the model.
   * - S6
     - ``core_ready`` cleared asynchronously changes inside the setup window
       of the ring registers. The NACK bit and the FIFO write can decide
       differently, and the NACK register can go metastable.
     - medium
     - The clear sources are synchronized to ``ring_clk`` and one registered
       value decides both the NACK bit and the FIFO write. Packets pass a
       two-cycle input pipeline, so the decision uses the synchronized
       state.
     - Sign-off crossing check of the synchronizers; bench run
       ``core_reset`` with packets around the reset.
