Top placement on the partition's abstract (t3)
==============================================

The top was floorplanned, given its grid and placed with the partition's
abstract and timing views of run p3 (``froct_part.lef`` and one Liberty
file for each corner, each written in a session of its own). The die is
1,133.3 x 565.7 um, the north strip 8.1 um and the channels 12 um. The
placement report gave::

    place: global placement done in 509 s
    place: worst setup slack -378.9 ps
    place: total negative slack -23470.7 ps
    place: utilization 91.22%
    place: cells 25441 (LVT 22846, SLVT 2028, RVT 567)

Utilization counts the partitions as macros, so the spine and channels are
far from full. The failing endpoints fell into five groups (slack at SS,
ideal clocks):

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack
     - cause
     - fix
   * - ``scan_in`` ports to the north partitions' scan inputs and to the
       top's scan flops
     - -379 ps
     - the functional mode timed the chains with the 300 ps spine budget
       from the south edge to the far corner of the die
     - false path on the scan ports in the functional mode, with its
       reason in the SDC; the shift mode times them at 10 ns
   * - the carrier divider's remainder loop
     - -181 ps
     - a 44-bit subtraction and its select in one cycle
     - one step every two cycles (RTL)
   * - ``smp_frame`` and ``smp_sweep`` to their input registers
     - -104 ps
     - the input registers were pulled east by their loads
     - open: keep the ``smp_in`` input registers beside the west pins
   * - moment beats into the merge adders, and the core reset to the east
       output registers
     - -61 and -52 ps
     - long wires from the combine and from the one reset synchronizer
     - input registers beside the adders, and a synchronizer of the east
       registers' own (RTL)
   * - combine stages and the last broadcast stage to the partition pins
     - -55 and -43 ps
     - wires along the 1,133 um spine
     - open

The RTL fixes are in the commit that follows this run. The run was made on
the top netlist before those fixes, so its figures are the "before" column
of the next top run.

After the fixes (t4)
--------------------

Run t4 placed the top on the abstract of partition run p4, with the RTL
and SDC fixes above::

    place: worst setup slack -100.6 ps
    place: total negative slack -3328.1 ps
    place: cells 25976 (LVT 23986, SLVT 1354, RVT 636)

    u_smp_in.sweep_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  828.66  929.22 -100.56 (VIOLATED)
    u_smp_in.frame_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  828.62  927.42  -98.81 (VIOLATED)
    u_depth_combine.product_imag[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  827.00  895.06  -68.06 (VIOLATED)
    u_part3/in_data[30] (froct_part)      820.97  867.34  -46.37 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - t3
     - t4
   * - WNS (ps)
     - -378.9
     - -100.6
   * - TNS (ps)
     - -23,471
     - -3,328
   * - cells
     - 25,441
     - 25,976

The scan paths, the divider and the reset to the east registers no longer
fail. The three groups left are placement: the west input registers, the
combine's stages along the spine, and the last broadcast stage to the
partition pins. Each of them needs its registers held beside their pins or
their partners, which the placement script does not do yet. Not run: clock
tree, hold, routing and congestion.
