include = "signoff/vffn_wide.limits.toml"
name = "vffn_wide"
design = "wide/design.json"

[vars]
synth = "build/wide/synth"
final = "build/wide/final"

[files]
synth = "$synth/vffn.v"
def = "$final/vffn.def"
gds = "$final/vffn.gds"

[[mode]]
name = "func"
sdc = ["build/wide/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/wide/constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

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
# Outline, pins and their order stay those of release 1.0, so that a chip can take the
# derivative in place of release 1.2.1. The start is that of release 1.0 with only the
# memories that both designs have (make wide-start).
[frozen]
start = "signoff/start_wide.def"
keep = ["pins", "pin_order", "outline"]

[[rebuilt]]
committed = "wide/views/vffn.lef"
built = "build/wide/handoff/vffn.lef"

[[rebuilt]]
committed = "wide/views/vffn_*.lib"
built = "build/wide/handoff/vffn_*.lib"

[[rebuilt]]
committed = "wide/views/vffn_spares.csv"
built = "build/wide/handoff/vffn_spares.csv"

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
build = "make -s DERIVATIVE=wide wide-rtl"
command = "make engine-checks DERIVATIVE=wide"
says = "ENGINE CHECKS FAIL: up engine control clock ran while the engine was idle"

# The accumulator read address loaded in first passes, which do not read
[[fault]]
patch = "tests/faults/mutant_read_addr.patch"
build = "make -s DERIVATIVE=wide wide-rtl"
command = "make engine-checks DERIVATIVE=wide"
says = "ENGINE CHECKS FAIL: down engine accumulator read address moved in a cycle without a read"

# The request valid register without its reset
[[fault]]
patch = "tests/faults/req_valid_reset.patch"
build = "make -s DERIVATIVE=wide wide-rtl"
command = "make -s xprop-sim DERIVATIVE=wide"
says = "XPROP FAIL"

# The request valid register back behind its unit's region gate, as a one-line change so
# that the row cap's patch still applies to the copy exactly
[[fault]]
patch = "tests/faults/handshake_gate_row_request_1250.patch"
build = "make synth DERIVATIVE=wide THREADS=3"
command = "make xprop-synth DERIVATIVE=wide"
says = "reset edge 3: req_valid is x, not low"

# A cap that admits a third outstanding request
[[fault]]
patch = "tests/faults/row_cap_third_request.patch"
build = "make -s DERIVATIVE=wide wide-rtl"
fails = "bench"

# After a bypassed even word, the high half of the read register not loaded from the
# partner beat, so the odd word comes from an earlier pair
[[fault]]
patch = "tests/faults/wide_no_partner_load.patch"
build = "make -s DERIVATIVE=wide wide-rtl"
fails = "bench"

# LAYOUT FAULTS

# One row data pin moved by one M5 track
[[fault]]
name = "pin_moved"
build = "python3 tests/faults/move_pin.py build/wide/final/vffn.def 'row_tdata[0]' 0.048"
fails = "frozen"
release = true
needs = ["build/wide/final/vffn.def"]

# One flop of the reset synchronizer clocked through three added buffers
[[fault]]
name = "clock_skew"
build = "make -s damage-db DERIVATIVE=wide DAMAGE=tests/faults/clock_skew.tcl THREADS=1"
command = "make -s clock-report DERIVATIVE=wide THREADS=1"
says = "FAIL skew"
release = true
needs = ["build/wide/final/vffn.odb"]

# The gate engine's cells on their SLVT twins
[[fault]]
name = "slvt_share"
build = "make -s damage-db DERIVATIVE=wide DAMAGE=tests/faults/slvt_swap.tcl THREADS=1"
command = "make -s metrics DERIVATIVE=wide THREADS=1"
says = "FAIL SLVT share"
release = true
needs = ["build/wide/final/vffn.odb"]

# The gate lanes' flops on the root clock
[[fault]]
name = "ungated_flops"
build = "make -s damage-db DERIVATIVE=wide DAMAGE=tests/faults/ungated_flops.tcl THREADS=1"
command = "make -s metrics DERIVATIVE=wide THREADS=1"
says = "FAIL clock-gated share"
release = true
needs = ["build/wide/final/vffn.odb"]

# Most VDD via stacks from the rails to M9 removed
[[fault]]
name = "ir_vias"
build = "make -s damage-db DERIVATIVE=wide DAMAGE=tests/faults/ir_vias.tcl THREADS=1"
command = "make -s ir-estimate DERIVATIVE=wide THREADS=1"
says = "FAIL VDD drop"
release = true
needs = ["build/wide/final/vffn.odb"]

# One scan input moved past its neighbour in chain 3
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_chain.py build/wide/final/vffn.v build/wide/scan/stitched.chains.rpt"
command = "make -s scan-sim DERIVATIVE=wide"
says = "SCAN FAIL"
release = true
needs = ["build/wide/final/vffn.v", "build/wide/scan/stitched.chains.rpt"]

# One input of a spare NAND2 taken off its tie net
[[fault]]
name = "spare_used"
build = "python3 tests/faults/spare_used.py build/wide/final/vffn.def"
command = "make -s spare-map DERIVATIVE=wide"
says = "spare pins are used"
release = true
needs = ["build/wide/final/vffn.def"]

# The derivative's abstract with every layer blocked over the whole die, as in release 1.0
[[fault]]
name = "whole_die_obstruction"
build = "python3 tests/faults/whole_die_obstruction.py wide/views/vffn.lef"
command = "make -s check-pin-access DERIVATIVE=wide"
says = "PIN ACCESS FAIL: wire or via shapes inside the block's obstruction"

# Every clock gate of the sparse engines and their buffers held open by its test
# enable, but the up accumulator's, whose register needs it
[[fault]]
name = "sparse_gates_open"
build = "python3 tests/faults/open_gates.py build/wide/final/vffn.v u_up_engine.u_cg_control.u_icg u_up_engine.u_cg_region.u_icg u_up_engine.u_cg_partial.u_icg 'u_up_engine.u_cg_tree_?.u_icg' u_up_engine.u_cg_hidden.u_icg 'u_down_engine.*' u_row_buffer.u_cg_region.u_icg 'u_up_buf.*' 'u_dn_buf.*' 'u_act_up.*'"
command = "make -s power DERIVATIVE=wide THREADS=1"
says = "FAIL 10% density is"
release = true
needs = ["build/wide/final/vffn.v", "build/wide/final/vffn.odb", "build/wide/final/vffn.spef"]

# Clock gates held open through the idle window, but those of the port registers and
# chain ends, which the bench watches while idle. The list of kept gates stays in
# build/power, where the patched power window reads it.
[[fault]]
patch = "tests/faults/idle_gates_open.patch"
build = "python3 tests/faults/kept_shut.py build/wide/final/vffn.v build/wide/scan/stitched.chains.rpt build/power/kept_shut.txt"
command = "make -s power DERIVATIVE=wide THREADS=1"
says = "FAIL idle is"
release = true
needs = ["build/wide/final/vffn.v", "build/wide/final/vffn.odb", "build/wide/final/vffn.spef"]
