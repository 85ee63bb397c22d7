include = "signoff/vffn_1250.limits.toml"
name = "vffn_1250"
design = "grade_1250/design.json"

[vars]
synth = "build/g1250/synth"
final = "build/g1250/final"

[files]
synth = "$synth/vffn.v"
def = "$final/vffn.def"
gds = "$final/vffn.gds"

[[mode]]
name = "func"
sdc = ["grade_1250/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade_1250/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset is asynchronous to clk and enters a two-stage synchronizer, assertion and release alike"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizer is bypassed and the tester drives the reset directly"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "wgt_*"
load_ff = 10

[[timing.port]]
name = "row_*"
load_ff = 10

[[timing.port]]
name = "req_*"
load_ff = 10

[[timing.port]]
name = "act_*"
load_ff = 5

[[timing.port]]
name = "res_*"
load_ff = 5

[[timing.port]]
name = "scan_*"
load_ff = 10

[[timing.port]]
name = "wgt_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "row_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# The tester's ports take 40% of the period in each mode, as the SDC sets them, so the
# functional budget follows the clock to 320 ps.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

# Outline, signal pins and their order stay those of release 1.0, so the grade fits the
# slot of release 1.1. The start holds the memories too, since the check also reads it as
# a netlist.
[frozen]
start = "signoff/start_release_1_0.def"
keep = ["pins", "pin_order", "outline"]

[[rebuilt]]
committed = "grade_1250/views/vffn.lef"
built = "build/g1250/handoff/vffn.lef"

[[rebuilt]]
committed = "grade_1250/views/vffn_*.lib"
built = "build/g1250/handoff/vffn_*.lib"

[[rebuilt]]
committed = "grade_1250/views/vffn_spares.csv"
built = "build/g1250/handoff/vffn_spares.csv"

# GOALS
# Capped request spacing at each fabric latency, the figures of release 1.2.1 unchanged,
# because the grade keeps the slot life in cycles. The workload figure with the cap off
# comes from the locked limits.
[[goal]]
figure = "bench_capped_cycles_per_group_l0"
max = 1120

[[goal]]
figure = "bench_capped_cycles_per_group_l100"
max = 1516

[[goal]]
figure = "bench_capped_cycles_per_group_l200"
max = 1916

# FAULTS
# Patches of rtl/ reach the grade through its copies, which the build remakes with the
# row cap and the grade's own patch on top.

# The up engine's control clock held on by a stuck pipeline term
[[fault]]
patch = "tests/faults/mutant_pipe_any.patch"
build = "make -s GRADE=1250 build/g1250/rtl/vffn.sv"
command = "make engine-checks GRADE=1250"
says = "ENGINE CHECKS FAIL: up engine control clock ran while the engine was idle"

# The accumulator read address loaded in first passes, which do not read
[[fault]]
patch = "tests/faults/mutant_read_addr.patch"
build = "make -s GRADE=1250 build/g1250/rtl/vffn.sv"
command = "make engine-checks GRADE=1250"
says = "ENGINE CHECKS FAIL: down engine accumulator read address moved in a cycle without a read"

# The request valid register without its reset
[[fault]]
patch = "tests/faults/req_valid_reset.patch"
build = "make -s GRADE=1250 build/g1250/rtl/vffn.sv"
command = "make -s xprop-sim GRADE=1250"
says = "XPROP FAIL"

# The request valid register back behind its unit's region gate. The change is one line,
# so that the row cap's patch still applies to the copy exactly.
[[fault]]
patch = "tests/faults/handshake_gate_row_request_1250.patch"
build = "make synth GRADE=1250 THREADS=3"
command = "make xprop-synth GRADE=1250"
says = "reset edge 3: req_valid is x, not low"

# GRADE RTL FAULTS
# Each a patch of grade_1250/speed.patch

# The high half of a lane's accumulate keeps its value where the product is negative
[[fault]]
patch = "tests/faults/speed_high_half_sign.patch"
build = "make -s GRADE=1250 grade-rtl"
fails = "bench"

# A lane's product register no longer cleared on a padding beat
[[fault]]
patch = "tests/faults/speed_padding_product.patch"
build = "make -s GRADE=1250 grade-rtl"
fails = "bench"

# The abstract of release 1.0, every layer blocked over the whole die, in place of the one
# that the grade must equal
[[fault]]
name = "abstract_of_release_1_0"
build = "python3 tests/faults/whole_die_obstruction.py views/vffn.lef"
command = "make -s check-abstract GRADE=1250"
says = "ABSTRACT FAIL"
needs = ["build/g1250/handoff/vffn.lef"]

# One flop of the reset synchronizer clocked through three added buffers
[[fault]]
name = "clock_skew"
build = "make -s damage-db GRADE=1250 DAMAGE=tests/faults/clock_skew.tcl THREADS=1"
command = "make -s clock-report GRADE=1250 THREADS=1"
says = "FAIL skew"
release = true
needs = ["build/g1250/final/vffn.odb"]

# The gate engine's cells on their SLVT twins
[[fault]]
name = "slvt_share"
build = "make -s damage-db GRADE=1250 DAMAGE=tests/faults/slvt_swap.tcl THREADS=1"
command = "make -s metrics GRADE=1250 THREADS=1"
says = "FAIL SLVT share"
release = true
needs = ["build/g1250/final/vffn.odb"]

# The gate lanes' flops on the root clock
[[fault]]
name = "ungated_flops"
build = "make -s damage-db GRADE=1250 DAMAGE=tests/faults/ungated_flops.tcl THREADS=1"
command = "make -s metrics GRADE=1250 THREADS=1"
says = "FAIL clock-gated share"
release = true
needs = ["build/g1250/final/vffn.odb"]

# Most VDD via stacks from the rails to M9 removed
[[fault]]
name = "ir_vias"
build = "make -s damage-db GRADE=1250 DAMAGE=tests/faults/ir_vias.tcl THREADS=1"
command = "make -s ir-estimate GRADE=1250 THREADS=1"
says = "FAIL VDD drop"
release = true
needs = ["build/g1250/final/vffn.odb"]

# One scan input moved past its neighbour in chain 3
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_chain.py build/g1250/final/vffn.v build/g1250/scan/stitched.chains.rpt"
command = "make -s scan-sim GRADE=1250"
says = "SCAN FAIL"
release = true
needs = ["build/g1250/final/vffn.v", "build/g1250/scan/stitched.chains.rpt"]

# One input of a spare NAND2 taken off its tie net
[[fault]]
name = "spare_used"
build = "python3 tests/faults/spare_used.py build/g1250/final/vffn.def"
command = "make -s spare-map GRADE=1250"
says = "spare pins are used"
release = true
needs = ["build/g1250/final/vffn.def"]

# The grade's abstract with every layer blocked over the whole die, as in release 1.0
[[fault]]
name = "whole_die_obstruction"
build = "python3 tests/faults/whole_die_obstruction.py grade_1250/views/vffn.lef"
command = "make -s check-pin-access GRADE=1250"
says = "PIN ACCESS FAIL: wire or via shapes inside the block's obstruction"

# Every clock gate of the sparse engines and their buffers held open by its test
# enable, but the up accumulator's, whose register needs it
[[fault]]
name = "sparse_gates_open"
build = "python3 tests/faults/open_gates.py build/g1250/final/vffn.v u_up_engine.u_cg_control.u_icg u_up_engine.u_cg_region.u_icg u_up_engine.u_cg_partial.u_icg 'u_up_engine.u_cg_tree_?.u_icg' u_up_engine.u_cg_hidden.u_icg 'u_down_engine.*' u_row_buffer.u_cg_region.u_icg 'u_up_buf?.*' 'u_dn_buf?.*' 'u_act_up.*'"
command = "make -s power GRADE=1250 THREADS=1"
says = "FAIL 10% density is"
release = true
needs = ["build/g1250/final/vffn.v", "build/g1250/final/vffn.odb", "build/g1250/final/vffn.spef"]

# Clock gates held open through the idle window, but those of the port registers and
# chain ends, which the bench watches while idle. The list of kept gates stays in
# build/power, where the patched power window reads it.
[[fault]]
patch = "tests/faults/idle_gates_open.patch"
build = "python3 tests/faults/kept_shut.py build/g1250/final/vffn.v build/g1250/scan/stitched.chains.rpt build/power/kept_shut.txt"
command = "make -s power GRADE=1250 THREADS=1"
says = "FAIL idle is"
release = true
needs = ["build/g1250/final/vffn.v", "build/g1250/final/vffn.odb", "build/g1250/final/vffn.spef"]
