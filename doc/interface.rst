Rakvere-FROCT interface
=======================

Rakvere-FROCT takes frames of real spectral samples at its west edge and
delivers full-range complex depth profiles at its east edge, one frame per
32,768 core cycles. A register ring on the north edge configures it. This
document gives what you see at the ports and registers of the top level
``froct`` and of the partition ``froct_part``, with every number that you
need to verify the block.

A cycle is one period of ``clk``. "Cycle t" means the rising edge t of
``clk`` and the values that it samples. A complex value is a 32-bit field
with the real part in bits [15:0] and the imaginary part in bits [31:16],
each two's complement.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 6 60

   * - edge
     - port
     - dir
     - function
   * - west
     - ``smp_data[31:0]``
     - in
     - Two spectral samples a cycle, signed 16 bit: sample 2c in [15:0]
       and sample 2c+1 in [31:16], where c is the cycle within the sweep
   * - west
     - ``smp_sweep``
     - in
     - Sweep mark, 1 in the first cycle of each sweep
   * - west
     - ``smp_frame``
     - in
     - Frame mark, 1 in the first cycle of a frame (with ``smp_sweep``)
   * - east
     - ``vol_data[255:0]``
     - out
     - Eight complex depth bins a cycle, lane r in [32r+31:32r]
   * - east
     - ``vol_valid``
     - out
     - 1 in every cycle of an output window
   * - east
     - ``vol_frame``
     - out
     - 1 in the first cycle of an output window
   * - east
     - ``vol_line``
     - out
     - 1 in the first cycle of each line (sweep) of a window
   * - north
     - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data[31:0]``
     - in
     - Register ring input, one beat a ``ring_clk`` cycle
   * - north
     - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data[31:0]``
     - out
     - Register ring output to the next station
   * - north
     - ``ring_id[5:0]``
     - in
     - Station number of this block on the ring, static
   * - south
     - ``clk``
     - in
     - Core clock, 1.125 GHz at most
   * - south
     - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk``
   * - south
     - ``ring_clk``
     - in
     - Ring clock, 100 MHz at most, asynchronous to ``clk``. Frame
       processing does not need ``ring_clk``, which may stop while frames
       run.
   * - south
     - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous to ``ring_clk``
   * - south
     - ``scan_en``, ``test_mode``
     - in
     - Scan shift enable and test mode, 0 in functional operation
   * - south
     - ``scan_in[71:0]``, ``scan_out[71:0]``
     - in, out
     - Scan chains: chains 8p to 8p+7 run through partition p, chains 64
       to 71 through the top logic (chain 71 holds the ``ring_clk``
       registers)

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - electrical
   * - west
     - ``clk``
     - input delay 490 ps
     - driven by ``BUFx2_ASAP7_75t_L``
   * - east
     - ``clk``
     - output delay 400 ps
     - 4 fF load
   * - north
     - ``ring_clk``
     - input and output delay 4 ns
     - ``BUFx2_ASAP7_75t_L``, 4 fF
   * - scan
     - ``clk`` and ``ring_clk`` at 10 ns
     - shift mode only
     -

Budgets count from the mean clock arrival at the port registers, so the
clock trunk's insertion delay does not reduce them.

Frames
------

A frame is 128 sweeps of 512 samples. It arrives in 32,768 consecutive
cycles. The frame mark ``smp_frame`` is 1 in the first cycle t0. Sweep s
occupies cycles t0 + 256 s to t0 + 256 s + 255, and cycle c of a sweep
carries samples 2c and 2c+1. Frames can follow each other back to back or
with gaps of any length, and samples outside a frame are ignored.

The output window of a frame begins exactly D = 53,248 cycles after its
mark and lasts 8,192 cycles. ``vol_valid`` is 1 in cycles t0 + D to
t0 + D + 8,191 at the east pins, ``vol_frame`` is 1 in cycle t0 + D only,
and ``vol_line`` is 1 in the first cycle of each line. Line s carries
sweep s in cycles t0 + D + 64 s to t0 + D + 64 s + 63. Outside a window
``vol_valid``, ``vol_frame``, ``vol_line`` and ``vol_data`` are 0.

Within a line, cycle n (0 to 63) carries the depth bins with q equal to the
three-digit base-4 reversal of n: n = 16a + 4b + c gives q = a + 4b + 16c.
Lane r carries bin X[q + 64 r] of the 512-point depth transform, so the
line's first cycles hold q = 0, 16, 32, 48, 4, 20 and so on. This is the
order in which the transform engine delivers its results, and no reorder
buffer is spent on it.

With back-to-back frames a window starts every 32,768 cycles, and the last
output of a frame leaves D + 8,192 - 32,768 = 28,672 cycles after its last
input.

Errors in the marks
~~~~~~~~~~~~~~~~~~~

The block counts cycles from the frame mark, and its counters decide where
sweeps begin. Marks that disagree with the counters are reported in the
``ERRORS`` register and otherwise ignored.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - frame mark in cycles t0 + 1 to t0 + 32,767 of a frame (early)
     - ignored, ``FRAME_EARLY`` set, the frame in progress goes on
   * - frame mark after a gap (late)
     - a normal frame
   * - no frame mark (missing)
     - no frame starts, the samples are ignored, no window appears
   * - ``smp_sweep`` differs from 1 exactly in the first cycle of each
       sweep inside a frame (misplaced, missing or extra)
     - ``SWEEP_MARK`` set, the samples are used as the counters place them
   * - ``smp_sweep`` is 1 outside a frame
     - ``SWEEP_IDLE`` set

Arithmetic
----------

The output is bit-exact with the reference model ``model/froct_model.py``.
The rules below define it.

Twiddles come from the table C[i] = round(16384 cos(2 pi i / 512)) for i = 0
to 128, rounded half away from zero. For an exponent e from 0 to 511, with
q = e div 128 and r = e mod 128, W512^e is:

.. list-table::
   :header-rows: 1

   * - q
     - real
     - imaginary
   * - 0
     - C[r]
     - -C[128-r]
   * - 1
     - -C[128-r]
     - -C[r]
   * - 2
     - -C[r]
     - C[128-r]
   * - 3
     - C[128-r]
     - C[r]

W_L^k is W512^(512 k / L). A product of a value x with a twiddle W is
rounded and saturated as re = sat((xr Wr - xi Wi + 2^13) >> 14) and
im = sat((xr Wi + xi Wr + 2^13) >> 14). Here >> is an arithmetic shift and
sat clamps to the signed 16-bit range.

Every transform is a decimation-in-frequency sequence of stages. A stage of
radix R works on blocks of length L. For each n below L/R it takes
a_j = x[n + j L/R] of the block, forms the radix-R butterfly (for radix 4,
b_1 = a_0 - j a_1 - a_2 + j a_3 and so on) exactly, shifts each result right by the
stage's shift s with rounding 2^(s-1), saturates it, and, in every stage but
the last, multiplies output k by W_L^(n k) and stores it at k L/R + n.
The results leave in digit-reversed order. Note that the rounding addition
of a radix-4 stage needs 19 bits: a sum of 131,070 plus 2 must saturate to
32,767 and not wrap.

.. list-table::
   :header-rows: 1

   * - transform
     - points
     - radices
     - shifts
     - scale
   * - lateral forward
     - 128
     - 2, 4, 4, 4
     - 1, 2, 2, 2
     - 1/128
   * - lateral inverse
     - 128
     - 2, 4, 4, 4
     - 0, 0, 0, 0
     - 1, with saturation
   * - depth
     - 64
     - 4, 4, 4
     - 2, 2, 2
     - 1/64
   * - combine
     - 8
     - 2, 2, 2
     - 1, 1, 1
     - 1/8

The inverse transform swaps the real and imaginary parts of its inputs and
of its outputs. The lateral forward transform takes the real samples of one
spectral row across the 128 sweeps.

Sideband filter. With the frame's carrier c (0 to 127), a lateral bin k is
kept when (k - c + 32) mod 128 < 64 and 1 <= k <= 63. All other bins are
set to 0 before the inverse transform. Bin 0 and bins 64 to 127 are always
removed, because a real row has a conjugate copy of every component there.

Carrier estimate. For every forward result, bins 1 to 63, the partition adds
e = (re^2 + im^2) >> 16 to M0 and k e to M1. The top adds the eight
partitions' sums into S0 and S1. When S0 is not 0 the estimate is
floor((2 S1 + S0) / (2 S0)), which lies between 1 and 63.

Dispersion. Spectral row k (0 to 511) has the table entry P = (cos, sin),
two signed 14-bit values with 1.0 = 8192. Each inverse result x of that row
becomes re = sat((xr Pc - xi Ps + 2^12) >> 13),
im = sat((xr Ps + xi Pc + 2^12) >> 13).

Depth and combine. For sweep s, partition p runs the depth transform over
its 64 rows m (spectral rows k = 8 m + p) and multiplies the result for bin
q by W512^(p q mod 512). The top runs the 8-point combine over the eight
partitions' results for each q, taking partition p as input p, and output t
of the combine is lane r = bitreverse(t) on ``vol_data``.

Carrier of a frame
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - frame
     - carrier
   * - first frame after a core reset
     - ``CARRIER_INIT``
   * - later frames, ``CTRL.TRACK`` = 1
     - the previous frame's estimate, or the previous frame's carrier when
       that frame's S0 was 0
   * - later frames, ``CTRL.TRACK`` = 0
     - ``CARRIER_INIT``

A frame takes its carrier at cycle 32,783 after its mark at the west pins,
and every partition masks the frame with that carrier. A change of ``CTRL``
or ``CARRIER_INIT`` applied before that cycle takes effect at this frame,
and one applied at that cycle or later takes effect at the next frame.
The cycle at which a posted write is applied depends on the ring's traffic
(Register ring), so change them between frames.

The estimate is computed for every frame, whatever ``TRACK`` is. It is in
place at cycle 51,231 after the frame's mark at the west pins, when the
frame's S0 is not 0. ``CARRIER`` follows ``CARRIER_INIT`` at once before the
first merge after a core reset and while ``TRACK`` = 0. Otherwise it shows
the carrier that the last frame took and, from that frame's merge, its
estimate if its S0 was not 0. It is the next frame's carrier once the last
frame has merged.

Register ring
-------------

A packet is two beats on consecutive ``ring_clk`` cycles: a header with
``ring_in_first`` = 1 and a data beat with ``ring_in_first`` = 0.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - [31]
     - ``WR``: 1 for a write, 0 for a read
   * - [30]
     - ``DONE``: set by the station that takes the packet
   * - [29]
     - ``NACK``: set by that station when it refuses the packet
   * - [28:22]
     - 0
   * - [21:16]
     - ``STATION``: the ``ring_id`` of the addressed block
   * - [15:8]
     - 0
   * - [7:0]
     - ``ADDR``: register address

Every beat leaves ``ring_out_*`` exactly 4 ``ring_clk`` cycles after it
arrived. The station takes a packet whose ``STATION`` equals ``ring_id``
and whose ``DONE`` is 0, and passes all other packets unchanged.

.. list-table::
   :header-rows: 1

   * - packet taken
     - outcome
   * - write or read of a core register while ``core_ready`` = 1
     - a write is posted to the write FIFO and its data beat passes
       unchanged, a read replaces the data beat with the register's value,
       ``DONE`` = 1
   * - core register while ``core_ready`` = 0, write with the FIFO full,
       or unknown ``ADDR``
     - ``DONE`` = 1, ``NACK`` = 1, nothing written, data beat unchanged
   * - ``STATUS``
     - answered at once, also while ``core_ready`` = 0

A header whose data beat does not follow in the next cycle is dropped, and
so is a data beat without a header. Neither leaves the station. Packets can
follow each other with no idle cycle.

A read returns the register as it was at most 16 ``ring_clk`` cycles before
the header arrived, because reads are served from a mirror that the core
refreshes. A write that finds the FIFO empty is applied in the core within
5 ``ring_clk`` cycles after its header arrives (about 3.3 cycles when no
table write is in progress). A write behind others waits for them, and the
core takes a ``DISP_DATA`` write only every 16 core cycles. A read returns
a write's value once the write has been applied and 16 ``ring_clk`` cycles
more have passed. Posted writes are applied in order. The write FIFO
holds 8 posted writes. The core takes one at most every second core cycle.
It takes none in the 16 core cycles after a ``DISP_DATA`` write and in the
15 after a carrier update to the partitions, so a burst of table writes can
fill the FIFO when the core clock runs slow. A write that finds it full is refused with NACK. While
``ring_out_valid`` is 0, ``ring_out_first`` and ``ring_out_data`` are 0.

The block supports ``clk`` up to 1.125 GHz and ``ring_clk`` up to 100 MHz,
each at any lower frequency, and the frame rate follows ``clk``. The
16-cycle age of a read, the bound on applying a write and the 40-cycle
return of ``core_ready`` hold at the nominal clocks (888.8 ps and 10 ns).
The mirror handshake runs in both domains, so they grow when ``clk`` runs
slower.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``CTRL``
     - read-write
     - 0x1
     - [0] ``TRACK``: carrier tracking on
   * - 0x01
     - ``CARRIER_INIT``
     - read-write
     - 32
     - [6:0] carrier of the first frame, and of every frame while
       ``TRACK`` = 0
   * - 0x02
     - ``CARRIER``
     - read-only
     - 32
     - [6:0] carrier, as Carrier of a frame describes
   * - 0x03
     - ``ERRORS``
     - write 1 to clear
     - 0
     - [0] ``FRAME_EARLY``, [1] ``SWEEP_MARK``, [2] ``SWEEP_IDLE``
   * - 0x04
     - ``FRAME_COUNT``
     - read-only
     - 0
     - [31:0] frames accepted since the core reset
   * - 0x05
     - ``DISP_ADDR``
     - read-write
     - 0
     - [8:0] table entry of the next ``DISP_DATA`` write
   * - 0x06
     - ``DISP_DATA``
     - write-only, reads 0
     - none
     - [27:14] cos, [13:0] sin; writes entry ``DISP_ADDR`` and then
       increments ``DISP_ADDR`` modulo 512
   * - 0x07
     - ``STATUS``
     - read-only, ring domain
     - 0
     - [0] ``core_ready``

Unused bits read 0 and ignore writes. A write to ``CARRIER`` or
``FRAME_COUNT`` is posted like any core-register write, so it is refused
while ``core_ready`` = 0 or the FIFO is full, and it changes nothing. A
write to ``STATUS`` is always marked done and changes nothing. An error that the hardware flags in
the same cycle as a write of 1 to its ``ERRORS`` bit stays set. The
dispersion table is not reset and holds no defined values after power-up,
so load all 512 entries before the first frame.

A table write can be made while frames run. When it meets the partition's
read of the same table in one cycle, the read gets the old entry and the
write is completed in the next free cycle. Every later read gets the new
entry. A row whose phasor was read before the write completes uses the old
entry in that frame.

Resets
------

``rst_n`` and ``ring_rst_n`` each pass a two-stage reset synchronizer of
their own clock. A reset ends at the third rising edge of its clock after
its pin rises. A frame mark or a ring header sampled at that edge is
accepted, and anything before it is ignored. In test mode both
synchronizers are bypassed, and a reset ends at the first rising edge after
its pin rises.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - core (``rst_n``)
     - Every frame in flight is dropped, the carrier state and the core
       registers return to their reset values, and the dispersion table
       keeps its content. ``vol_valid``, ``vol_frame``, ``vol_line`` and
       ``vol_data`` are 0 from the first rising edge of ``clk`` after
       ``rst_n`` falls. Writes posted but not yet applied are lost. The ring
       station sets ``core_ready`` = 0 and answers core registers with NACK
       until it has refreshed its mirror after the reset.
   * - ring (``ring_rst_n``)
     - The ring station is cleared. Packets in flight are lost,
       ``ring_out_valid`` is 0 during the reset, and writes posted but not
       yet applied are lost. Frame processing goes on with the registers it
       has. ``core_ready`` is 0 until a mirror refresh has completed after
       the reset, so a read never returns a stale or cleared value.
       ``core_ready`` returns within 40 ``ring_clk`` cycles after both
       resets have ended.

Neither reset needs a minimum pulse width beyond one rising edge of its
clock. Each side of the write FIFO holds its pointer at zero until the
other side has acknowledged the reset, so a short reset of one domain
cannot replay or skip an entry. A core-register packet whose header
arrives after ``rst_n`` falls is refused with NACK.

Partition ports
---------------

The partition ``froct_part`` is hardened once and placed eight times. All
its ports lie on its spine edge. Every top-to-partition path is registered
at both ends, so its port budgets are 300 ps for inputs and for outputs.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline.
       ``dep_valid``, ``dep_est`` and ``dep_data`` are 0 from the edge
       after the first one that samples it low, and ``in_frame`` and
       ``ctl_valid`` are taken from the first edge that samples it high.
   * - ``part_id``
     - in
     - 3
     - partition number p, tied at the top
   * - ``in_data``
     - in
     - 32
     - the west samples of the cycle, as at the west pins
   * - ``in_frame``
     - in
     - 1
     - first cycle of an accepted frame
   * - ``ctl_valid``
     - in
     - 1
     - one-cycle table or carrier write, at least 16 cycles apart
   * - ``ctl_addr``
     - in
     - 10
     - [9] = 1: carrier; else dispersion entry k = ``ctl_addr[8:0]``,
       taken by the partition with p = k mod 8 into row k div 8. After a
       reset the carrier is 32 until a carrier write.
   * - ``ctl_data``
     - in
     - 32
     - carrier in [6:0], or table entry in [27:0]
   * - ``dep_data``
     - out
     - 32
     - depth result or moment beat
   * - ``dep_valid``
     - out
     - 1
     - depth result
   * - ``dep_est``
     - out
     - 1
     - moment beat
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - the partition's eight scan chains

The top takes 4 register stages from the west pins to the partition pins,
for data and for the partition reset alike, and 11 stages from the
partition's depth outputs to the east pins. A partition therefore raises
``dep_valid`` 53,233 cycles after it sees ``in_frame``, for 8,192 cycles.
Cycle n of sweep s carries the depth result of bin q = rev4(n) after its
twiddle. The moments follow 51,200 cycles after ``in_frame`` as three beats
in consecutive cycles, with ``dep_est`` = 1 and ``dep_valid`` = 0: M0[31:0],
M1[31:0] and M1[33:32].
