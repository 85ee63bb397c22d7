include = "signoff/vffn.limits.toml"
name = "vffn-row_cap"
design = "eco/design.json"

[vars]
synth = "build/eco/synth"
final = "build/eco/final"

[files]
synth = "$synth/vffn.v"
def = "$final/vffn.def"
gds = "$final/vffn.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

# The row cap is a metal-only change of the frozen design's routed layout, which the first
# [[rebuilt]] entry holds to that of release 1.1. The changed nets are routed on M2 to M5
# alone, so M6 to M9 and the vias between them and below M6 cannot change.
[frozen]
start = "build/final/vffn.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.2.1 changes only wires and vias of the release 1.1 layout"

[[rebuilt]]
committed = "eco/base_release_1_1.sha256"
built = "build/final/release_1_1.sha256"

[[rebuilt]]
committed = "eco/changes.csv"
built = "build/eco/plan/changes.csv"

# The change leaves the abstract of release 1.1 as it is.
[[rebuilt]]
committed = "views/vffn.lef"
built = "build/eco/handoff/vffn.lef"

[[rebuilt]]
committed = "eco/views/vffn_*.lib"
built = "build/eco/handoff/vffn_*.lib"

[[rebuilt]]
committed = "eco/views/vffn_spares.csv"
built = "build/eco/handoff/vffn_spares.csv"

# GOALS
# Capped request spacing at each fabric latency, at most the figure that the
# specification derives from the slot life (Throughput). The workload figure with the
# cap off comes from the locked limits.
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
# Patches of rtl/ reach the change through its copies in build/eco, which the build
# remakes with the row cap's patch on top.

# The up engine's control clock held on by a stuck pipeline term
[[fault]]
patch = "tests/faults/mutant_pipe_any.patch"
build = "make -s eco-rtl"
command = "make engine-checks ECO=row_cap"
says = "ENGINE CHECKS FAIL: up engine control clock ran while the engine was idle"

# The accumulator read address loaded in first passes, which do not read
[[fault]]
patch = "tests/faults/mutant_read_addr.patch"
build = "make -s eco-rtl"
command = "make engine-checks ECO=row_cap"
says = "ENGINE CHECKS FAIL: down engine accumulator read address moved in a cycle without a read"

# The request valid register without its reset
[[fault]]
patch = "tests/faults/req_valid_reset.patch"
build = "make -s eco-rtl"
command = "make -s xprop-sim ECO=row_cap"
says = "XPROP FAIL"

# The request valid register back behind its unit's region gate, as a one-line change so
# that the row cap's patch still applies to the copy exactly
[[fault]]
patch = "tests/faults/handshake_gate_row_request_1250.patch"
build = "make eco-synth THREADS=3"
command = "make xprop-synth ECO=row_cap"
says = "reset edge 3: req_valid is x, not low"

# A cap that admits a third outstanding request
[[fault]]
patch = "tests/faults/row_cap_third_request.patch"
build = "make -s eco-rtl"
fails = "bench"

# The request gate's cap input back on its tie net
[[fault]]
name = "cap_input_tied"
build = "python3 tests/faults/cap_input_tied.py build/eco/final/vffn.def"
command = "make -s spare-map ECO=row_cap"
says = "the change list gives row_cap"
release = true
needs = ["build/eco/final/vffn.def", "build/final/vffn.def"]

# One input of a free spare NAND2 taken off its tie net
[[fault]]
name = "spare_used"
build = "python3 tests/faults/spare_used.py build/eco/final/vffn.def"
command = "make -s spare-map ECO=row_cap"
says = "spare pins are used"
release = true
needs = ["build/eco/final/vffn.def", "build/final/vffn.def"]

# One flop of the reset synchronizer clocked through three added buffers
[[fault]]
name = "clock_skew"
build = "make -s damage-db ECO=row_cap DAMAGE=tests/faults/clock_skew.tcl THREADS=1"
command = "make -s clock-report ECO=row_cap THREADS=1"
says = "FAIL skew"
release = true
needs = ["build/eco/final/vffn.odb"]

# The gate engine's cells on their SLVT twins
[[fault]]
name = "slvt_share"
build = "make -s damage-db ECO=row_cap DAMAGE=tests/faults/slvt_swap.tcl THREADS=1"
command = "make -s metrics ECO=row_cap THREADS=1"
says = "FAIL SLVT share"
release = true
needs = ["build/eco/final/vffn.odb"]

# The gate lanes' flops on the root clock
[[fault]]
name = "ungated_flops"
build = "make -s damage-db ECO=row_cap DAMAGE=tests/faults/ungated_flops.tcl THREADS=1"
command = "make -s metrics ECO=row_cap THREADS=1"
says = "FAIL clock-gated share"
release = true
needs = ["build/eco/final/vffn.odb"]

# Most VDD via stacks from the rails to M9 removed
[[fault]]
name = "ir_vias"
build = "make -s damage-db ECO=row_cap DAMAGE=tests/faults/ir_vias.tcl THREADS=1"
command = "make -s ir-estimate ECO=row_cap THREADS=1"
says = "FAIL VDD drop"
release = true
needs = ["build/eco/final/vffn.odb"]

# One scan input moved past its neighbour in chain 3
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_chain.py build/eco/final/vffn.v build/scan/stitched.chains.rpt"
command = "make -s scan-sim ECO=row_cap"
says = "SCAN FAIL"
release = true
needs = ["build/eco/final/vffn.v", "build/scan/stitched.chains.rpt"]

# Every clock gate of the sparse engines and their buffers held open by its test
# enable, but the up accumulator's, whose register needs it
[[fault]]
name = "sparse_gates_open"
build = "python3 tests/faults/open_gates.py build/eco/final/vffn.v u_up_engine.u_cg_control.u_icg u_up_engine.u_cg_region.u_icg u_up_engine.u_cg_partial.u_icg 'u_up_engine.u_cg_tree_?.u_icg' u_up_engine.u_cg_hidden.u_icg 'u_down_engine.*' u_row_buffer.u_cg_region.u_icg 'u_up_buf?.*' 'u_dn_buf?.*' 'u_act_up.*'"
command = "make -s power ECO=row_cap THREADS=1"
says = "FAIL 10% density is"
release = true
needs = ["build/eco/final/vffn.v", "build/eco/final/vffn.odb", "build/eco/final/vffn.spef"]

# Clock gates held open through the idle window, but those of the port registers and
# chain ends, which the bench watches while idle
[[fault]]
patch = "tests/faults/idle_gates_open.patch"
build = "python3 tests/faults/kept_shut.py build/eco/final/vffn.v build/scan/stitched.chains.rpt build/power/kept_shut.txt"
command = "make -s power ECO=row_cap THREADS=1"
says = "FAIL idle is"
release = true
needs = ["build/eco/final/vffn.v", "build/eco/final/vffn.odb", "build/eco/final/vffn.spef"]
