Partition size at the first synthesis (s1, s2)
==============================================

The plan estimated 26,000 cells for the partition. The first synthesis
with the planned two-lane engine (s1) gave 99,957 cells and 12,248 um2 of
cell area, which is above the locked size bar of 1.5 x 52,000 = 78,000
cells. The stock ORFS report of that run lists these units as the largest::

    13146 cells  disp_mul
     9076 cells  twiddle
     6427 cells  ct_ctrl
     6179 cells  xf_cmul  u_engine.u_radix2 ... u_twiddle
     6057 cells  xf_cmul  u_engine.u_stage64.g_lane[0] ... u_twiddle
     5751 cells  xf_cmul  u_engine.u_stage64.g_lane[1] ... u_twiddle

The cause is structural. Every sample passes three twiddle multipliers in
the engine, the dispersion and depth twiddle each add a complex multiplier
for every lane, and a pipelined transform holds about N words in flip-flops.
ASAP7 cells are small, so a 16 x 16 multiplier maps to 1,200 to 1,500 cells.
Unit estimates of the engine alone (Yosys with ABC on the LVT SS library,
no wires) were:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - engine cells
     - engine area (um2)
     - partition cells
   * - 1
     - 26,096
     - 4,348
     - 73,112
   * - 2
     - 39,983
     - 6,147
     - 87,134
   * - 4
     - 66,552
     - 9,616
     - 130,554

``LANES`` = 1 comes nearest to the plan and still meets the schedule: the
lateral phase ends at cycle 49,358 of the frame, 1,842 cycles before the
moments are sent. The engine's own step input is tied high, because its
gated clock already holds it between steps, which removes a hold
multiplexer from every engine register. The second synthesis (s2) gave
75,588 cells and 9,269 um2, of which the engine is 5,660 um2.

The count stays about 2.9 times the plan's estimate, and the top (s3, 26,264
cells) about 2.2 times. No function was cut and nothing was added to reach
a size. The outline follows from the measured area: the partition's core is
273.5 x 262.7 um at 46% instead of the plan's 245 x 234 um.

Not checked: the cell counts of ``LANES`` = 2 and 4 are from unit runs and
an earlier engine version, not from the flow.
