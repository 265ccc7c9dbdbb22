Partition placement (p1 to p4)
==============================

The partition is placed by ``flow/scripts/place.tcl``: timing-driven global
placement, scan stitching by location, port buffering, ``repair_design``,
and ``repair_timing`` on the worst fifth of the failing endpoints at SS with
ideal clocks, then detailed placement. The first run on the two-lane netlist
(p1) took 61 minutes at 8 threads, 32 of them in timing-driven global
placement, and ended at -45.8 ps with a TNS of -1,154 ps over 104,387
cells.

With ``LANES`` = 1 (p3) the run took 27 minutes and ended at -30.5 ps. The
failing endpoints are all in the depth twiddle's partial products::

    u_twiddle/real_high[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.68  864.19  -30.51 (VIOLATED)

The worst path is a 28-cell chain from ``factor_real`` through the
partial-product adder into ``common_high``, with no wire of note, so it is
the logic depth of the multiplier and not the placement. Run p4 is the
RTL after the constant-slice fix in ``ct_ctrl``, ``wm_ctrl`` and
``part_seq``; its netlist is 75,027 cells. It ended at -17.8 ps::

    place: worst setup slack -17.8 ps
    place: total negative slack -144.8 ps
    place: utilization 46.24%
    place: cells 78493 (LVT 59785, SLVT 17571, RVT 1137)

.. list-table::
   :header-rows: 1

   * - figure
     - p1
     - p3
     - p4
   * - netlist cells
     - 99,957
     - 75,588
     - 75,027
   * - outline (um)
     - 286.8 x 276.8
     - 274.3 x 263.8
     - 273.5 x 263.5
   * - WNS (ps)
     - -45.8
     - -30.5
     - -17.8
   * - TNS (ps)
     - -1,154
     - -244
     - -145
   * - utilization
     - 46.06%
     - 46.26%
     - 46.24%
   * - SLVT share
     - 22.5%
     - 22.4%
     - 22.4%
   * - run time
     - 61 min, 8 threads
     - 27 min, 8 threads
     - 31 min, 8 threads

The difference between p3 and p4 is not a design change in the twiddle. It
comes from a different placement of the same logic, so the remaining 18 ps
are the twiddle multiplier's depth, which the next RTL change splits into
one more stage. Not run: clock tree, hold, routing and congestion.
