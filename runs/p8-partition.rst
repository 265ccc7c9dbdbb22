Partition rebuilt for the assertion flag (p8)
==============================================

Run p8 rebuilds the partition from synthesis, since commit 24a94f1 (the
assertions' reset flag, ``doc/plan.rst``) changes the order in which
synthesis maps the partition: no logic changed, but the netlist's cells and
names differ from p7's. Synthesis to placement ran as
``make part-place PART=build/part8 THREADS=8``, and the tree, global route,
detailed route, ECO and final stages as the stage scripts at 8 threads, at
commit e0020e4 (the flow with the reset paths timed again, commit 8107abb,
and a 30% slew margin at global route).

Two first tries of the tree stage, on p7's netlist, were stopped:

* with a 30% slew margin after the tree as well, ``repair_timing`` stopped
  at once with ``[CRITICAL ODB-0445] No undo_updateField support for type
  dbTechNonDefaultRule``;
* with the tree built without its non-default rule
  (``-apply_ndr none``), the tree's setup repair ended at -47.0 ps (p7:
  -0.5 ps) on the corner-turn write data.

So the tree stage keeps p7's settings (20% margin) and only global route
repairs to 30% (``grt_slew_margin``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - utilization
   * - placement (ideal clocks)
     - +7.5
     - 0
     - n/a
     - 78,225
     - 46.18%
   * - clock tree and repair
     - +2.5
     - 0
     - +12.5
     - 89,464
     - 47.68%
   * - global route and repair
     - -0.6
     - -1.0
     - +14.6
     - 90,607
     - 47.82%
   * - detailed route, on extracted wires
     - -26.1
     - -220.5
     - +6.0
     - 90,607
     - 47.82%
   * - ECO (threshold-voltage swaps) and final
     - -8.3
     - -24.4
     - +6.0
     - 90,607
     - 47.82%

The tree's leaf balance added 1,351 delay cells and split 52 mixed nets
(1,034 sinks). Global route left no congestion marker; its repair buffered
66 nets for slew (73 pins over the 30% margin) and inserted 459 hold
buffers, and took 17 minutes. The reset path that p7 missed by 57.7 ps of
hold is now repaired with the rest.

Detailed route took 56 minutes at 8 threads (peak 36.4 GB) and left no
marker after 7 iterations::

    25,871 -> 4,793 -> 3,172 -> 120 -> 7 -> 7 -> 0 violations

The ECO stage (``eco_moves vt``) swapped 36 cells to SLVT::

    eco: before, setup -26.1 ps, hold 6.0 ps, 2 pins over the slew limit
    eco: round 1, 35 cells to SLVT, setup -12.0 ps
    eco: round 2, 1 cells to SLVT, setup -8.3 ps
    eco: round 3, 0 cells to SLVT, setup -8.3 ps
    eco: slew round 1, 0 drivers to SLVT, 2 pins over the limit

The worst path left, at -8.3 ps, is the corner-turn write data
(``u_ct_ctrl/returned_bank[3]`` to ``write_data[125]``): an OA211x2 on a
long net takes 142.5 ps, and the capture clock is 69 ps earlier than the
launch. Every cell on it is SLVT already, so only new wires could mend it.
The two pins over the slew limit (334.2 ps against 320 ps) are on one net
of the corner-turn control, driven by an OA211x2 with no SLVT twin of the
same layout; p7 had 15.

The clock check on the final database and its extracted parasitics
(``tools/check_clocks.tcl``) passes::

    check insertion_slow: ok, clock pin to sinks 500.7 to 567.3 ps, registers 507.0 to 567.3 ps
      (mean 536.9 ps), memories 500.7 to 537.8 ps, skew 66.7 ps, at most 88.9 ps
    check insertion_fast: ok, clock pin to sinks 296.9 to 352.0 ps, registers 296.9 to 352.0 ps
      (mean 326.8 ps), memories 299.9 to 325.7 ps, skew 55.1 ps, at most 88.9 ps

The views for the top were written from the final database and its
parasitics, one corner a session (slow, typical, fast).

Whole sign-off run
------------------

``signoff run signoff/froct_part.toml -j 6 --record`` on the final files
took about 45 minutes and ended::

    SIGNOFF FAIL froct_part (not signed off): 23 passed; failed: rtl, clocks;
    open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults, record

    FAIL  rtl          4 of 6 items passed
      fail registers: 830 of 8149 registers' next states differ from the RTL: u_ct_ctrl.write_request, ...
      fail macros: 40 of 2261 macro inputs differ from the RTL: u_ct_ctrl.u_ct_bank3.u_macro/addr_in[0], ...
    FAIL  clocks       8 of 10 items passed
      fail slew/func/TT: 64.185 ps (at most 60), u_engine/u_radix2/g_lower[0].u_line/g_chain.chain[951]$_DFFE_PP_/CLK; 11 of 8134 pins over
    OPEN  electrical   11 of 13 items passed
      fail slew/func/SS: 2 pins over; worst u_ct_ctrl/_07482_/C 0.3342 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
      fail setup/func/SS: -0.00826 ns, u_ct_ctrl/returned_bank[3]$_DFF_P_/QN to u_ct_ctrl/write_data[125]$_DFFE_PP_/D; 5 of 18496 endpoints miss

Hold is met at sign-off (+6.0 ps, ``hold_slack_ns``), the reset path of p7
included. Its figures: cell area 11,539 um2, 92.8 mW, die 72,363 um2 and
core 71,840 um2; DRC, LVS, IR drop, routing and equivalence pass.

The rtl check
~~~~~~~~~~~~~

p7's netlist passed rtl against the RTL before commit 24a94f1. With it,
rtl pairs none of 829 registers of ``u_ct_ctrl`` and finds
``write_request`` different, while equiv (the synthesized against the
final netlist) passes, and the bench and gate-level runs pass on the same
netlists. Two runs of ``signoff run --only rtl`` on p8's final netlist,
each from a copy of the tree with other RTL text:

* ``ct_ctrl.sv`` and ``wm_ctrl.sv`` as before 24a94f1 (no flag): PASS, 6 of
  6 items;
* both files with the flag declared inside each generate block that holds
  the assertions, in place of module level ahead of the loop: PASS.

The flag drives nothing but assertions in either text. The second text is
left for the next rebuild of the partition: synthesized, it gives a netlist
with other cell names than p8's (one wire fewer, every later cell renumbered),
so p8 would no longer follow from the committed RTL. The miss stands in
``signoff/pending``.

The clock slew at TT is over its 60 ps limit on 11 register pins of the
radix-2 delay line, 64.2 ps at worst; p7's tree on its own netlist was
within 55.1 ps.
