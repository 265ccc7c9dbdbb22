Carrier point of a frame
========================

The top recorded a frame's carrier when ``frame_end`` rose, 32,769 cycles
after the frame's mark at the west pins, but went on sending later carrier
changes to the partitions, which take their pending carrier only at their
lateral start, 18 cycles later. A ``CTRL`` or ``CARRIER_INIT`` write applied
in between reached all eight partitions for that frame and never reached the
recorded carrier. After a frame with S0 = 0, ``CARRIER`` and the next frame
then used a carrier that the frame had not used.

Commit ec35aea records the carrier last granted to the partitions 14 cycles
after ``frame_end`` (``rtl/top/carrier_merge.sv``), the last grant that still
reaches their pending carrier before the lateral start. A probe of the
workload run shows the grant point at cycle 32,783 after the mark and the
partitions' lateral start at 32,787. ``doc/interface.rst`` states the point.

Test
----

The bench's ``carrier_point`` run (``tb/froct_tb_carrier.svh``, cases from
``model/gen_cases.py`` in ``tests/cases/carrier_point``) changes the carrier
by one ring write that the core applies at a chosen offset from the point,
and reads the carrier of frame A from its window, from ``CARRIER`` after its
merge and from frame B's window. The frames carry weak lateral tones at bins
10 and 50 (S0 = 0), and the carriers 32, 100, 70 and 5 give four different
windows. The bench's run takes 8 cases (10.1 s of Verilator time), and
``make carrier-sweep`` takes 135: ``TRACK`` and ``CARRIER_INIT`` at every
offset from -30 to +30, both at -300, and a ``TRACK`` write queued behind
``DISP_DATA`` writes at -4 to +12 with the core clock at 1.6 ns around the
point.

On the top RTL of commit ebb1415 the sweep fails::

    [carrier_point] cycle 4465497: carrier point: changes taken up to offset -1, left for the next frame from offset 0 on
    [carrier_point] cycle 4465497: 33 of 135 cases failed
    BENCH FAIL 33 errors, first at core cycle 4465497, ring cycle 398173: case 0 (CARRIER_INIT in the first frame at offset -9): CARRIER after the merge is 32, not the carrier of frame A
    carrier-sweep: FAIL (see build/carrier_sweep/run.log)

31 cases fail directly (both variants at -14 to -1, the first-frame case, and
the queued cases at -4 and -2), and two fail because their frame A starts
from a carrier that the case before left behind. The bench's run fails with
6 errors. On commit ec35aea the sweep passes 135 of 135 (165 s of simulation)
and the bench's run 8 of 8.

Sign-off at commit c13e9d1, ``signoff run signoff/froct.toml --only
lock,design,bench,coverage -j 4``: all pass, 10 bench runs, lines 98.8% and
branches 96.9%. The ten runs took 33.2 s together on a loaded machine
(``carrier_point`` 10.1 s), within the 40 s that the bench is allowed.
``--only mutants`` caught 29 of 30 and 18 of 20 (``runs/mutants.rst``).

Not covered
-----------

- The bench's run has no frame-B check for its last case, and in the sweep
  the ``TRACK`` cases have none where a ``CARRIER_INIT`` case follows them.
- At the nominal clocks the ring brings a packet only every 22.5 core
  cycles, so a write queues behind ``DISP_DATA`` writes only with a slower
  core clock. The queued cases run at 1.6 ns for about 2,000 cycles.
- The run's timing of ring writes comes from the RTL's ring-to-core latency.
  Its checks read only the ports.

Layout
------

The mend changes the top's RTL only. The top was laid out anew on the
mended netlist as run t20, on the partition rebuilt as run p13 (its netlist
unchanged), and both give SIGNOFF PASS in whole ``signoff run``\ s
(``runs/t20-top.rst``, ``runs/p13-partition.rst``). No ECO patch was made.
Revision B's layouts hold the old top netlist and were not laid out again
(``signoff/pending``, row ``revision_b``).
