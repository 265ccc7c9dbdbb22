Top on p11 with trimmed port leaves and earliest output arcs (t17, t18)
======================================================================

Runs t17 and t18 take t16's routed database (``runs/t16-top.rst``) through a new
ECO stage and the final stage, for the two misses that t16 left: sign-off's
port skew at SS and flat timing's hold at FF out of the partitions. Both
stages ran outside ``make`` at 8 threads: t17 from the scripts of commit
ba22402, t18 from those of commit 671ce84, each with p11's views written by
its commit's ``flow/scripts/abstract.tcl``. A first t17 ECO from the same
scripts shared its log with a stray stage of an earlier attempt; it was run
again into a clean folder, and the two gave the same final netlist and DEF,
byte for byte.

Port skew
---------

t16's sign-off failed ``clocks`` on one item::

    fail port_skew/func/SS/clk: 0.049601 ns (at most 0.04444), u_smp_in.data_q[10]$_DFF_P_/CLK at 0.7896, mean 0.8392; 19 of 293 port registers over

Timed as sign-off times it on t16's final database (midway between early
and late arrival), the 19 registers are ``u_smp_in.data_q[0]`` to
``data_q[18]``, at 789.6 to 793.7 ps against a mean of 839.2 ps over the
top's 4,559 registers. They hang on two leaves, ``clkbuf_leaf_107_clk`` and
``clkbuf_leaf_108_clk``, at the end of a chain of repeaters along the west
edge (``wire7538`` to ``wire7543``). The tree stage had balanced those
leaves to the mean on estimated wires; routed, the chain is faster than its
estimate, as t9's long branches were.

The ECO now trims the port registers' clock after the trunk
(``clock_port_trim`` in ``flow/settings/top_a_route.tcl``). It takes every
register that the ports of ``clock_port_patterns`` reach, and for each one
more than 30 ps off the mean at SS or FF, the clock cells above it that clock
at most 40 registers. Those cells change flavour one step at a time, as the
trunk's do, each step taking the swap that most lowers the worst distance
from the mean plus the root mean square over every register that the cells
clock. On t17::

    eco: port registers 293, mean 839.2 ps at SS and 543.5 ps at FF, worst 49.7 and 38.8 ps off it; 12 clock cells over 38 registers to trim, distance 92.7 ps
    eco: port step 1, wire7542 to BUFx4f_ASAP7_75t_L, distance 83.6 ps
    eco: port step 9, wire7540 to BUFx3_ASAP7_75t_L, distance 34.3 ps
    eco: port registers after the trim, worst 27.0 ps off the mean at SS and 22.6 ps at FF

Five repeaters of the west chain went from SLVT to RVT or LVT in nine steps.
The first version keyed the registers by the timer's pin names, which the
database writes with escaped brackets, and found none to trim; the registers
are now keyed by the database's terminals.

Hold out of the partitions
--------------------------

Flat timing of p11 and t16 missed hold by 7.1 ps at FF from
``u_part6/dep_data[2]`` to ``u_depth_combine.capture_data[194]``, where the
top's own flow had +0.9 ps. The top derates the views' arcs as flat timing
derates the partition's cells, so the derates are not the gap. Timed alone
on p11's final database at FF without derates, ``dep_data[2]`` switches at
389.4 ps at the earliest (falling) and 398.4 ps at the latest (rising),
from the same register, whose clock the timer gives 321.3 ps on the early
path and 328.4 ps on the late one; the FF view's arc gave about 404 ps at
the same load. ``write_timing_model`` writes one arc for each output, from its latest
path, so hold out of the partition was overstated by about 10 ps.

In t17 the FF and TT views moved each output's clock-to-output tables by
its earliest less its latest arrival, measured in the same session without
derates (-7.0 to -11.7 ps at FF), and the slow view kept the model's arc.
The ECO began from -6.7 ps of hold and its repair inserted two hold buffers. Flat
timing of p11 and t17 (``make flat-timing TOP=build/top17``, func at SS
and FF) still missed::

    func slow   setup 3.3   hold 17.4   setup_into 21.3   hold_from 28.0
    func fast   setup 171.2 hold -5.1   hold_into 13.0    hold_from -5.1

worst ``u_part2/dep_data[15]`` to ``u_depth_combine.capture_data[79]``
(THS -60.6 ps). Flat timing and the view agree on the trunk to
``u_part2/clk`` (218.7 and 219.4 ps) but not inside: flat timing gives
353.4 ps from the pin to ``dep_data[15]``, the view's arc 360.3 ps, both
derated. Timed alone on p11 at FF and 4.1 fF, the output falls at 378.5 ps
at the earliest, where the model's table gave 383.6 ps after t17's shift:
the model's arc is not the latest path but about 5 ps later than it, so a
shift by earliest less latest left it late.

From commit 671ce84 the tables are moved so that they give the measured
earliest arrival at the load of the measurement (4 fF, as the partition's
SDC): ``dep_data[15]`` falling at FF, 378.6 ps at 4.1 fF. The FF tables
moved by up to -16.8 ps and the TT tables by up to -22.8 ps. At the top's
lighter loads (0.7 fF on that pin) the tables' extrapolation still gives
about 2 ps more than the partition's own timing, so the top's ECO now keeps
4 ps of hold (``eco_hold_margin``, 2 before). The script stops if the
model has an input-to-output arc, whose paths would mix into the outputs'
earliest arrivals; p11's has none.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - cells
     - time
   * - detailed route (t16's database, on p11's views of each run)
     - -24.5 / n/a
     - -6.7
     - 33,148
     - (t16)
   * - t17 ECO: trunk trim (6 swaps, as t16), port trim (9 swaps), 519 cells to SLVT, 2 hold buffers, route of 21 nets
     - +3.3 / 0
     - +0.1
     - 33,158
     - 14 min
   * - t17 final
     - +3.3 / 0
     - +0.1
     - 33,158
     - 4 min
   * - t18 ECO: the same trims and swaps, 24 hold buffers at a 4 ps margin (44 endpoints under it)
     - +3.3 / 0
     - +2.3
     - 33,194
     - 14 min
   * - t18 final
     - +3.3 / 0
     - +2.3
     - 33,194
     - 4 min

Revision B's top was taken through the same ECO and final stage from tb2's
routed database, on pb3's views as commit ba22402 writes them (tb17). Its
port registers were already within 17.0 ps of the mean at SS and 12.3 ps at
FF, so the port trim swapped nothing; it ended at +3.4 ps setup and +2.8 ps
hold in the flow. Its views predate commit 671ce84, and it had no sign-off
run.

The final layout is ``doc/images/froct_t18_final.png``.

Sign-off
--------

p11's own report had been lost from ``build/signoff/froct_part`` (see
``runs/t16-top.rst``), so the partition was judged again first:
``signoff run signoff/froct_part.toml -j 14`` on p11 gave **SIGNOFF PASS**
(28 checks passed; setup +12.5 ps, hold +6.4 ps, as before). A first
attempt, beside a top sign-off run and the t17 ECO, was stopped by the
kernel's out-of-memory killer during ``ir``.

``signoff run signoff/froct.toml -D top=build/top18 -j 12 --record`` on
t18, with p11's views as commit 671ce84 writes them in ``build/part``, gave
**SIGNOFF PASS** (29 checks passed; frozen, antenna, rebuilt, faults and
record not applicable), in about 1 h 55 min. A first attempt beside the flat
timing run and a CI run was stopped by the out-of-memory killer. The
figures it recorded are in ``runs/signoff.csv``::

    PASS  slack        setup/func/SS 0.003261 ns, u_depth_combine.return_data[0][354] to u_depth_combine.butterfly1[238]
                       hold/func/FF 0.002341 ns, u_depth_combine.capture_data[98] to u_depth_combine.return_data[0][98]
    PASS  clocks       port_skew/func/SS/clk 0.02912 ns (at most 0.04444), u_smp_in.frame_q at 0.8123, mean 0.8414; 0 of 293 port registers over
                       port_skew/func/FF/clk 0.024006 ns; clock slew 48.6 ps at TT (at most 60)
    PASS  ir           drop/VDD 1.8707 % at u_part1, drop/VSS 1.8176 % at u_part4 (at most 2)
    PASS  electrical   slew/func/SS 0 pins over; worst wire5779/A 0.2834 ns (at most 0.32)
    PASS  drc          258 rules, 6,824 s
    PASS  lvs          0 shorts, 0 of 33,684 nets open
    PASS  levels       build/signoff/froct_part/report.json says PASS
    SIGNOFF PASS froct: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Power is now 767.1 mW: with p11's own report in place, ``levels`` counts
each partition copy at its run's 93.3 mW (t16's run, without it, gave
21.0 mW for the top alone).

Own checks on p11 and t18
-------------------------

* flat timing: setup met in both modes; hold -0.2 ps at FF out of the
  partitions on two endpoints (``runs/flat-timing.rst``). FAIL.
* ``make targets``: floorplan, outline, SLVT and the partitions' offset at
  SS pass; the top's register spread (97.6 ps at SS, 89.6 ps at FF) and the
  partitions' offset at FF (-11.9 ps) miss the project's targets
  (``runs/targets.rst``). FAIL.
* scan shift through all 80 chains: PASS (``runs/scan-shift.rst``).

The remaining flat-timing miss would take a wider hold margin in the ECO
(about 3 ps more) or tables characterised at the top's loads; the skew
target needs the combine's late leaves brought in, which the port trim does
not reach.
