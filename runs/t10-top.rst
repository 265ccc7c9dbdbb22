Top with a held, evenly buffered tree (t10)
===========================================

Run t10 rebuilds the top from synthesis at 4 threads, with the grid that
reaches the spine's edge rails (commit 5940ee8), the scan stitch that keeps
synchronizer first stages off the chain ends (2fcacb9), and a new register
tree (commits 92a156d and 2fe7add). The top netlist is the same, byte for
byte, as t9's. Floorplan, grid, placement, tree and global route ran on
the views of p7's final database; the final stage takes p8's final views.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - cells
   * - placement (ideal clocks)
     - -20.6
     - -0.07
     - n/a
     - 26,305
   * - clock tree and repair
     - -27.5
     - -0.87
     - -2.1
     - 38,370
   * - global route and repair (clock tree held)
     - -10.1
     - -0.03
     - -32.0 (TNS -0.99 ns)
     - 40,145
   * - detailed route, on extracted wires (p7 final views)
     - -48.4
     - -1.19
     - -63.6 (TNS -5.67 ns)
     - 40,145
   * - ECO (426 cells to SLVT) and final (p8 final views)
     - +6.5
     - 0
     - -63.6 (TNS -5.27 ns)
     - 40,145

The stitch found 14 synchronizer first stages (t9's found none, since the
flops' QN reaches the next stage through an inverter) and chain 71 now ends
on ``u_ring_station.mirror[12]``.

The register tree
-----------------

t9's routed tree put the west input registers 78.8 ps ahead of the mean
arrival at SS (the limit is 44.4 ps), and the west inputs' setup and hold
windows did not meet. A probe of port-register arrivals (signoff's own
mean, ``mean_clock_arrival``, on estimated wires) compared tree settings on
t10's placement, each built by the tree stage at 4 threads:

.. list-table::
   :header-rows: 1

   * - tree
     - port registers from the mean, SS / FF (ps)
     - all registers from the mean at SS (ps)
     - setup / hold after the tree's repair (ps)
   * - t9's settings
     - up to 75.6 / 14.6
     - -131 to +35
     - -34.6 / -52.0
   * - no non-default rule, mixed leaves split
     - not probed
     - -73 to +44
     - -7.3 / -72.6
   * - as above, and a buffer at least every 80 um
     - up to 8.1 / 23.6
     - -44 to +21
     - -27.5 / -2.1

The third is t10's tree. The worst register of t9's settings, the
combine's ``butterfly1[178]``, sat on a leaf that the balance did not see
(its net also fed the tree), and the long branches carried most of their
delay in wire, which scales less than cells between the corners.

On t9's routed database the same probe found the west registers 73 ps
earlier at SS against the mean than its estimate had put them: the long
clock nets came out with less capacitance than estimated (11.2 against
19.1 fF on one of them). Shorter segments leave the wire a smaller share
of the delay, and with it the error of the estimate.

The first global route of t10 missed setup by 82.2 ps (TNS -1.14 ns) on
``u_part0/dep_valid`` to ``u_depth_combine.pipe_busy``: its repair had
swapped 138 of the tree's buffers and delay cells to SLVT (1,586 LVT and 4
SLVT after the tree; 1,437 and 142 after global route), and the enable
register's leaf came about 98 ps ahead of the mean. With the tree's cells
and nets held from repair (``clock_dont_touch``), global route and repair
ended at -10.1 ps of setup. Hold repair then stopped at the west inputs
(-32.0 ps at FF on ``smp_data[16]``, eight hold buffers on the path
already): their register's clock arrives 107.5 ps after the reference
pin's, of which about 60 ps are the derates on 600 ps of insertion.

Detailed route and ECO
----------------------

The router (4 threads, peak 4.1 GB) took 26 minutes and left no marker
after 7 iterations::

    10,833 -> 1,412 -> 1,012 -> 17 -> 5 -> 5 -> 0 violations

On extracted wires the tree came apart again: the west input registers are
clocked about 120 ps ahead of the reference register at SS, so their setup
missed by 48.4 ps (``smp_data[4]``, behind the eight hold buffers that the
earlier stages gave it), and registers of the combine 155 ps apart at FF
missed hold by 63.6 ps (``capture_data[36]`` to ``return_data[0][36]``).
The ECO (``eco_moves vt``, commit 8dd5e27) swapped 414 cells on the setup
paths and 12 slew drivers to SLVT, which met setup in the flow (+6.5 ps)
and left hold as it was; 11 pins stay over the slew limit.

Whole sign-off run
------------------

``signoff run signoff/froct.toml -j 6 --record`` on the final files, with
p8's final views and GDS, printed::

    PASS  lock, size, structure, equiv, design, bench, coverage, rtl, gatesim,
          placement, mutants, lvs, power, grid, parasitics, corners, macros,
          exceptions, constrained, sdc, crossings, routing
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 11 pins over; worst wire16668/A 1.085 ns (at most 0.32)
    OPEN  slack        30 of 36 items passed
      fail hold/func/FF: -0.0636 ns, u_depth_combine.capture_data[36]$_DFF_P_/QN to
           u_depth_combine.return_data[0][36]$_DFF_P_/D; 424 of 10767 endpoints miss, by 5.197 ns in all
      fail hold/func/SS: -0.039266 ns, the same path; 45 endpoints
    OPEN  clocks       12 of 16 items passed
      fail port_skew/func/SS/clk: 0.06428 ns (at most 0.04444), u_smp_in.data_q[8]$_DFF_P_/CLK at 0.8128, mean 0.8771
      fail slew/func/TT: 168.02 ps (at most 60), u_depth_combine.return_data[0][145]$_DFF_P_/CLK; 295 of 5070 pins over
    FAIL  ir           0 of 2 items passed
      fail drop/VDD: 12.528 % (at most 2), 87.7 mV at u_part2 (709.8, 132.753)
      fail drop/VSS: 11.542 % (at most 2), 80.8 mV at u_part3 (996.12, 131.787)

The deck (``drc``), the slowest check at the top, had checked 745 of its
1,300 windows about 80 minutes after it started, when this record was
written; at that rate it would end an hour later, past the end of the
session. So the top's DRC, and with it the run's verdict and the levels
and record checks, are not known for t10. t9's DRC did not finish either.

Against t9's run, gatesim (the partitions' assertion flag), crossings (the
scan_in entry and the stitch) and setup now pass, and the drop at the
spine's edge rails (195%) is gone. What the drop shows now lies inside the
partitions: the top reaches their M6 supply pins only from its M7 straps,
which are kept sparse for signals over the partitions. The clock slew at
TT rose from t9's 120 ps on 43 pins to 168 ps on 295. A likely cause, not
yet checked: with the tree held from repair after global route, no slew
repair reaches its nets.
