include = "signoff/vffn_compact.limits.toml"
name = "vffn_compact"
design = "compact/design.json"

[vars]
synth = "build/compact/synth"
final = "build/compact/final"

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
# The port list and the signal pins' edge and order stay those of release 1.0, so that a
# chip can route to the derivative as to release 1.1. Pin shapes and the outline are the
# derivative's own.
[frozen]
start = "signoff/start_release_1_0.def"
keep = ["ports", "pin_order"]

[[rebuilt]]
committed = "compact/views/vffn.lef"
built = "build/compact/handoff/vffn.lef"

[[rebuilt]]
committed = "compact/views/vffn_*.lib"
built = "build/compact/handoff/vffn_*.lib"

[[rebuilt]]
committed = "compact/views/vffn_spares.csv"
built = "build/compact/handoff/vffn_spares.csv"

# GOALS
# Capped request spacing at each fabric latency, the figures of release 1.2.1 unchanged,
# because the derivative keeps the slot life in cycles. The workload figure with the cap
# off comes from the locked limits.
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
# Patches of rtl/ and of the row cap reach the derivative through its copies, which the
# build remakes.

# The up engine's control clock held on by a stuck pipeline term
[[fault]]
patch = "tests/faults/mutant_pipe_any.patch"
build = "make -s DERIVATIVE=compact compact-rtl"
command = "make engine-checks DERIVATIVE=compact"
says = "ENGINE CHECKS FAIL: up engine control clock ran while the engine was idle"

# The accumulator read address loaded in first passes, which do not read
[[fault]]
patch = "tests/faults/mutant_read_addr.patch"
build = "make -s DERIVATIVE=compact compact-rtl"
command = "make engine-checks DERIVATIVE=compact"
says = "ENGINE CHECKS FAIL: down engine accumulator read address moved in a cycle without a read"

# The request valid register without its reset
[[fault]]
patch = "tests/faults/req_valid_reset.patch"
build = "make -s DERIVATIVE=compact compact-rtl"
command = "make -s xprop-sim DERIVATIVE=compact"
says = "XPROP FAIL"

# The request valid register back behind its unit's region gate, as a one-line change so
# that the row cap's patch still applies to the copy exactly
[[fault]]
patch = "tests/faults/handshake_gate_row_request_1250.patch"
build = "make synth DERIVATIVE=compact THREADS=3"
command = "make xprop-synth DERIVATIVE=compact"
says = "reset edge 3: req_valid is x, not low"

# A cap that admits a third outstanding request
[[fault]]
patch = "tests/faults/row_cap_third_request.patch"
build = "make -s DERIVATIVE=compact compact-rtl"
fails = "bench"

# LAYOUT FAULTS

# The floorplan of release 1.1, 400 rows at 54%, in place of the derivative's
[[fault]]
name = "released_floorplan"
build = "cp build/floorplan/vffn.def build/compact/floorplan/vffn.def"
command = "make -s check-floorplan DERIVATIVE=compact"
says = "starting utilization 54"
needs = ["build/floorplan/vffn.def", "build/compact/floorplan/vffn.def", "build/compact/place/vffn.def",
         "build/compact/place/vffn.odb", "build/compact/scan/stitched.chains.rpt"]

# One flop of the reset synchronizer clocked through three added buffers
[[fault]]
name = "clock_skew"
build = "make -s damage-db DERIVATIVE=compact DAMAGE=tests/faults/clock_skew.tcl THREADS=1"
command = "make -s clock-report DERIVATIVE=compact THREADS=1"
says = "FAIL skew"
release = true
needs = ["build/compact/final/vffn.odb"]

# The gate engine's cells on their SLVT twins
[[fault]]
name = "slvt_share"
build = "make -s damage-db DERIVATIVE=compact DAMAGE=tests/faults/slvt_swap.tcl THREADS=1"
command = "make -s metrics DERIVATIVE=compact THREADS=1"
says = "FAIL SLVT share"
release = true
needs = ["build/compact/final/vffn.odb"]

# The gate lanes' flops on the root clock
[[fault]]
name = "ungated_flops"
build = "make -s damage-db DERIVATIVE=compact DAMAGE=tests/faults/ungated_flops.tcl THREADS=1"
command = "make -s metrics DERIVATIVE=compact THREADS=1"
says = "FAIL clock-gated share"
release = true
needs = ["build/compact/final/vffn.odb"]

# Most VDD via stacks from the rails to M9 removed
[[fault]]
name = "ir_vias"
build = "make -s damage-db DERIVATIVE=compact DAMAGE=tests/faults/ir_vias.tcl THREADS=1"
command = "make -s ir-estimate DERIVATIVE=compact THREADS=1"
says = "FAIL VDD drop"
release = true
needs = ["build/compact/final/vffn.odb"]

# One scan input moved past its neighbour in chain 3
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_chain.py build/compact/final/vffn.v build/compact/scan/stitched.chains.rpt"
command = "make -s scan-sim DERIVATIVE=compact"
says = "SCAN FAIL"
release = true
needs = ["build/compact/final/vffn.v", "build/compact/scan/stitched.chains.rpt"]

# One input of a spare NAND2 taken off its tie net
[[fault]]
name = "spare_used"
build = "python3 tests/faults/spare_used.py build/compact/final/vffn.def"
command = "make -s spare-map DERIVATIVE=compact"
says = "spare pins are used"
release = true
needs = ["build/compact/final/vffn.def"]

# The derivative's abstract with every layer blocked over the whole die, as in release 1.0
[[fault]]
name = "whole_die_obstruction"
build = "python3 tests/faults/whole_die_obstruction.py compact/views/vffn.lef"
command = "make -s check-pin-access DERIVATIVE=compact"
says = "PIN ACCESS FAIL: wire or via shapes inside the block's obstruction"

# Every clock gate of the sparse engines and their buffers held open by its test
# enable, but the up accumulator's, whose register needs it
[[fault]]
name = "sparse_gates_open"
build = "python3 tests/faults/open_gates.py build/compact/final/vffn.v u_up_engine.u_cg_control.u_icg u_up_engine.u_cg_region.u_icg u_up_engine.u_cg_partial.u_icg 'u_up_engine.u_cg_tree_?.u_icg' u_up_engine.u_cg_hidden.u_icg 'u_down_engine.*' u_row_buffer.u_cg_region.u_icg 'u_up_buf?.*' 'u_dn_buf?.*' 'u_act_up.*'"
command = "make -s power DERIVATIVE=compact THREADS=1"
says = "FAIL 10% density is"
release = true
needs = ["build/compact/final/vffn.v", "build/compact/final/vffn.odb", "build/compact/final/vffn.spef"]

# Clock gates held open through the idle window, but those of the port registers and
# chain ends, which the bench watches while idle. The list of kept gates stays in
# build/power, where the patched power window reads it.
[[fault]]
patch = "tests/faults/idle_gates_open.patch"
build = "python3 tests/faults/kept_shut.py build/compact/final/vffn.v build/compact/scan/stitched.chains.rpt build/power/kept_shut.txt"
command = "make -s power DERIVATIVE=compact THREADS=1"
says = "FAIL idle is"
release = true
needs = ["build/compact/final/vffn.v", "build/compact/final/vffn.odb", "build/compact/final/vffn.spef"]
