# Rakvere-FROCT top-level sign-off, revision B
# The bump positions come from revision B's power grid stage; signoff/froct_b.power.toml
# is its copy, without the row of VDD bumps that revision A has in the north 3%.
include = ["signoff/froct.limits.toml", "signoff/froct_b.power.toml"]
design = "design.json"

# Build folders of revision B's top and partition, and of revision A's top,
# whose synthesized netlist revision B is placed and routed from;
# '-D top=FOLDER' or '-D part=FOLDER' judges other builds.
[vars]
top = "build/top_b"
part = "build/part_b"
top_a = "build/top"

# Revision B has no synthesis of its own, so equivalence is proved against
# revision A's netlist.
[files]
synth = "$top_a/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# Frozen netlist
# The start is a netlist, so pins and outline are held to revision A's final
# database by make pin-compare-top instead.
[frozen]
start = "$top_a/1_synth.v"
keep = ["logic", "ports"]
reason = "the specification freezes the synthesized netlist for revision B"

# Reduced outline
# The die keeps revision A's width of 1,133.28 um and at most 0.97 of its
# height of 566.76 um (run t15h): 1,133.28 x 549.757 = 623,028.8 um2, rounded down.
[[goal]]
figure = "die_area_um2"
max = 623028

[[mode]]
name = "func"
sdc = ["constraints/froct.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/froct.shift.sdc"]

# Port budgets beyond the specification's
# Scan ports get the partition's spine budget in the functional mode, and
# every chain gets 4 ns in shift. The other ports keep their functional
# budgets in shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 4.0

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "vol_*"
modes = ["shift"]
output_ns = [0.0, 0.400]
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_id*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 4.0

# Clocks, resets and test controls have a driver and no budget.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# The partition's whole run is revision B's own, not revision A's under the same macro name.
[[macro]]
name = "froct_part"
report = "build/signoff/froct_part_b/report.json"
lef = "$part/froct_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$part/froct_part_slow.lib", typical = "$part/froct_part_typical.lib", fast = "$part/froct_part_fast.lib" }
model = [
  "rtl/common/froct_cos_pkg.sv",
  "rtl/common/sync_2ff.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/sram_256x128.sv",
  "rtl/common/sram_64x28.sv",
  "rtl/part/xf_pkg.sv",
  "rtl/part/xf_delay.sv",
  "rtl/part/xf_pulse_delay.sv",
  "rtl/part/xf_cmul.sv",
  "rtl/part/xf_desc_read.sv",
  "rtl/part/xf_stage_r2.sv",
  "rtl/part/xf_stage_r4.sv",
  "rtl/part/xf_stage_last.sv",
  "rtl/part/xf_engine.sv",
  "rtl/part/ct_ctrl.sv",
  "rtl/part/sideband.sv",
  "rtl/part/disp_mul.sv",
  "rtl/part/wm_ctrl.sv",
  "rtl/part/twiddle.sv",
  "rtl/part/part_seq.sv",
  "rtl/part/froct_part.sv",
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are chained after placement, and scan_out is tied low in the RTL"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each pin asserts its reset synchronisers at once and they release it two edges later"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so the tester drives both resets directly while it shifts"

# Scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "with scan_en and test_mode held at 0, scan_in reaches only the unselected inputs of the partitions' scan multiplexers, so the functional SDC cuts its setup paths (a setup false path)"

# Ring and core
[[crossing]]
scheme = "synchroniser"
from = [
  "u_write_fifo.write_gray",
  "u_write_fifo.write_request",
  "u_write_fifo.write_answer",
  "u_write_fifo.read_gray",
  "u_write_fifo.read_request",
  "u_write_fifo.read_answer",
  "u_ring_station.mirror_request",
  "u_regs.mirror_acknowledge",
]
reason = "Gray pointers of the write FIFO, the four-phase reset handshakes of its two sides, and the mirror's request and acknowledge, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_write_fifo.storage", "u_regs.mirror_data"]
reason = "a FIFO word is held from its push until the write pointer has crossed, and the mirror snapshot is held from the request until its acknowledge has crossed"
