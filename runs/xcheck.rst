Four-state reset check of the top
=================================

The check simulates the top ``froct`` in four-state logic and fails when any
output is unknown (X or Z) in any cycle after its reset. It runs the
partitions, the common wrappers and the macro and clock-gate models together,
with both clocks running (``clk`` at 0.8888 ns, ``ring_clk`` at 10 ns and
asynchronous to it) and every west, scan and ring input idle except for two
short bursts of register traffic. You run it with::

    make xcheck                # or tb/xcheck/run.sh

It builds in ``build/xcheck`` (``XCHECK_BUILD`` moves it) and takes about
75 s on one thread when it passes: 10 s for Yosys, 20 s for Icarus to
compile and 20 s for each of two simulations. It ends with
``xcheck: N passed, N failed`` and exits non-zero when a run fails, times
out or cannot be built.

Outputs checked
---------------

Every output port of ``froct`` is sampled at the falling edge of its own
clock, from the first rising edge after its reset asserts to the end of the
run. That covers the whole reset, the release and everything after it.

.. list-table::
   :header-rows: 1

   * - port
     - kind
     - value that the specification defines after reset
   * - ``vol_valid``, ``vol_frame``, ``vol_line``
     - control
     - 0 from the first ``clk`` edge after ``rst_n`` falls, and outside a
       window
   * - ``vol_data``
     - data
     - 0 at the same times
   * - ``ring_out_valid``, ``ring_out_first``
     - control
     - 0 during the ring reset, then a beat 4 cycles after each beat kept
   * - ``ring_out_data``
     - data, with the ``DONE`` and ``NACK`` control bits of each header
     - 0 while ``ring_out_valid`` is 0, and the register values (all reset)
       in read replies
   * - ``scan_out``
     - test
     - none in functional mode; the RTL ties it to 0 because the chains are
       stitched after placement, so it is known trivially here

Two internal conditions also fail the check, from the first rising edge of
``clk`` after ``rst_n`` rises: a clock-gate edge with an unknown enable, and
a macro access with an unknown enable, write enable or address. A gated clock
that rises from 0 to X clocks its flops in Verilog, which would pass known
data where the silicon might hold, and an unknown table write would spoil
the dispersion table that a core reset must keep.

Schedule
--------

.. list-table::
   :header-rows: 1

   * - phase
     - time
   * - both resets asserted
     - 0.1 ns
   * - ``rst_n`` released, then ``ring_rst_n``
     - 45.05 ns, 82.9 ns
   * - idle
     - 4,000 core cycles
   * - first burst: 14 packets back to back (writes of ``CTRL``,
       ``CARRIER_INIT``, ``DISP_ADDR``, two ``DISP_DATA``, ``ERRORS``, reads
       of every register, an unknown address and a packet for another
       station), then a header alone and a data beat alone
     - 1,500 core cycles with the settling
   * - ``rst_n`` alone, 25.3 ns low
     - 1,500 core cycles
   * - ``ring_rst_n`` alone, 25.3 ns low, then a read of ``STATUS``, a write
       and a read of ``CTRL``
     - 3,000 core cycles

A run samples 10,647 core cycles and 945 ring cycles. It also requires 34
returned beats, exactly one ``NACK`` (the unknown address) and both
``STATUS`` reads to answer 1, so that the traffic really went through the
write FIFO and the mirror.

How the RTL is simulated
------------------------

Icarus 13 cannot elaborate the RTL as written. It stops in
``rtl/part/sideband.sv`` at lines 135, 151, 191 and 193, where a bit or part
select follows a loop-variable index into a two-dimensional packed array
(``result_bin[lane][6]``, ``source_bin[lane][5:0]``,
``picked_value[lane][15:0]``), and then crashes::

    rtl/part/sideband.sv:135: error: A reference to a net or variable (`lane') is not allowed in a constant expression.
    rtl/part/sideband.sv:135: error: Array index expressions must be constant here.
    Segmentation fault

It also declines the concurrent assertions (``sorry:
concurrent_assertion_item not supported``) in ``xf_pulse_delay.sv``,
``xf_engine.sv``, ``ct_ctrl.sv``, ``sideband.sv``, ``disp_mul.sv``,
``wm_ctrl.sv``, ``twiddle.sv`` and ``part_seq.sv``, which hold no logic.
The RTL is left as it is. Instead, ``tb/xcheck/flatten.tcl`` reads it with Yosys ``read_slang``
(the top's file list from ``design.json``, assertions left out, the macro
and clock-gate models as black boxes) and writes one flat Verilog module
for Icarus:

* ``read_slang`` turns every ``if`` and ``case`` into muxes, so an unknown
  select merges both inputs bit by bit instead of taking the ``else``
  branch. ``pmuxtree`` turns the case muxes into ``?:`` trees for the same
  reason, and ``memory_map`` does it for the write FIFO's storage and the
  combine's return buffer.
* No ``setundef`` runs, and the only optimizations are the constant
  folding inside ``read_slang`` and ``opt_clean``, which removes unused
  cells. The script fails if any wire carries an ``init`` attribute. Every flop is a ``reg`` without an initial
  value, so it starts at X, and out-of-range reads stay ``'x`` constants.
* The netlist is therefore at least as pessimistic as the RTL. An X that
  the RTL would hide behind an ``if`` shows here, as it would in a
  gate-level simulation.

The macro and clock-gate models in ``tb/xcheck`` behave like those in
``tb/models``, except that an unknown enable or address gives unknown read
data and spoils every entry that the write could reach, and that they report
the internal conditions above.

Memory contents
---------------

The macros start unknown. The result does not rest on their contents: with
the inputs idle no macro is read after reset (``macros were read 0 times
and written 2 times``, the two ``DISP_DATA`` writes), and ``run.sh``
repeats the run with ``+memory_fill=random`` and requires the outputs to
be equal in all 11,592 samples. A run with ``+memory_fill=zero`` gives the
same samples. A run with frames would read the corner-turn and
working-memory banks, which this check does not do.

Result on commit 36ef1c7
------------------------

The check fails. The ``NACK`` bit of every header that the station takes,
and the data of its read replies, are unknown::

    XCHECK 3683.300 ns, ring cycle 368: ring_out_data is X02d0000
    XCHECK 3733.300 ns, ring cycle 373: ring_out_data is 000000Xx
    xcheck:   ring_out_data   20 unknown samples
    xcheck:   clock gate edges with an unknown enable: 0
    xcheck:   macro accesses with an unknown enable or address: 83954
    XCHECK FAIL 83974 unknown samples or accesses

The cause is the write FIFO's handshake. ``write_request`` and
``read_request`` in ``rtl/top/write_fifo.sv`` have no reset, on purpose,
and each is cleared only through the handshake. Starting at X, the flop
selects between its two branches with its own value, and one branch holds
that value, so the merge stays X for ever. From there ``write_hold`` keeps
``core_ready`` and the ``NACK`` decision unknown, and on the core side
``read_hold`` makes ``write_valid``, the control writes and so the enable
of the dispersion macro unknown in every partition from 79 ns on. The outputs on the east edge stay known. The RTL
in a simulator with ``if`` semantics would take the ``else`` branch, set
the request to 1 and hide this, but a gate-level four-state simulation
would see it as this check does.

A fix that leaves every known case as it is sets the request whenever its
own side is in reset and the far side's answer is 0, which the current
logic already does for both start values::

    if (!write_rst_n && !read_answer_sync) begin
      write_request <= 1'b1;
    end else if (write_request) begin
    ...
    if (!read_rst_n && !write_answer_sync) begin
      read_request <= 1'b1;
    end else if (read_request) begin

The fix went into ``rtl/top/write_fifo.sv`` in the commit that follows
36ef1c7. The check then passes, and so does the top's bench
(``signoff run signoff/froct.toml --only lock,design,bench``, 13 of 13):

.. list-table::
   :header-rows: 1

   * - figure
     - commit 36ef1c7
     - with the request fix
   * - unknown samples of ``vol_*``, ``scan_out``, ``ring_out_valid``,
       ``ring_out_first``
     - 0
     - 0
   * - unknown samples of ``ring_out_data``
     - 20 of 945
     - 0
   * - macro accesses with an unknown control
     - 83,954
     - 0
   * - clock-gate edges with an unknown enable
     - 0
     - 0
   * - ``STATUS`` reads answering 1
     - 0 of 2
     - 2 of 2
   * - verdict
     - ``1 passed, 2 failed``
     - ``3 passed, 0 failed``

Bad inputs
----------

Both runs below use the request fix, so that they fail for their own reason
only. With ``tb/xcheck/run.sh +hold_released=ring`` the ring reset is never
asserted::

    XCHECK 13.300 ns, ring cycle 1: ring_out_valid is x
    xcheck:   ring_out_valid  3 unknown samples
    xcheck:   ring_out_first  2 unknown samples
    xcheck:   ring_out_data   24 unknown samples
    XCHECK FAIL 83983 unknown samples or accesses

With ``+hold_released=core`` the core reset is never asserted. The east
outputs are unknown from the first sample, and the run stops after 1,000
unknown output samples because a design full of X simulates many times
slower (a whole run took 22 minutes)::

    XCHECK 0.888 ns, core cycle 1: vol_valid is x
    xcheck: stopping after 1000 unknown output samples
    xcheck:   clock gate edges with an unknown enable: 4975
    XCHECK FAIL 33039 unknown samples or accesses

Not checked
-----------

The check does not run frames, so no output window, no macro read and no
transform datapath is exercised. It does not cover test mode or scan
shift, and it runs the RTL netlist, not the synthesized or routed one. Icarus
12.0, which Debian installs as ``iverilog``, runs the same bench with the
same sampled outputs.

The check ran again with the t16 and tb2 pairs (``make xcheck``): 3 passed,
0 failed, outputs equal in every sample of both runs (11,592 samples).
