include = "signoff/vffn.limits.toml"
design = "design.json"

[vars]
synth = "build/synth"
final = "build/final"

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

# Outline, signal pins and their order stay those of release 1.0. The start also holds
# the memories, because the check reads it as a netlist too and stops on one without
# a cell. scripts/start_def.py wrote it from the final DEF of the release with
# --masters fakeram7_128x64 fakeram_256x64 fakeregfile_128x64.
[frozen]
start = "signoff/start_release_1_0.def"
keep = ["pins", "pin_order", "outline"]

# The frozen design must still rebuild to the layout of release 1.1, on which the row cap
# of eco/ is made.
[[rebuilt]]
committed = "eco/base_release_1_1.sha256"
built = "build/final/release_1_1.sha256"

[[rebuilt]]
committed = "views/vffn.lef"
built = "build/handoff/vffn.lef"

[[rebuilt]]
committed = "views/vffn_*.lib"
built = "build/handoff/vffn_*.lib"

[[rebuilt]]
committed = "views/vffn_spares.csv"
built = "build/handoff/vffn_spares.csv"

# FAULTS

# The up engine's control clock held on by a stuck pipeline term
[[fault]]
patch = "tests/faults/mutant_pipe_any.patch"
command = "make engine-checks"
says = "ENGINE CHECKS FAIL: up engine control clock ran while the engine was idle"

# The accumulator read address loaded in first passes, which do not read
[[fault]]
patch = "tests/faults/mutant_read_addr.patch"
command = "make engine-checks"
says = "ENGINE CHECKS FAIL: down engine accumulator read address moved in a cycle without a read"

# The request valid register back behind its unit's region gate
[[fault]]
patch = "tests/faults/handshake_gate_row_request.patch"
build = "make synth THREADS=3"
command = "make xprop-synth"
says = "reset edge 3: req_valid is x, not low"

# One flop of the reset synchronizer clocked through three added buffers
[[fault]]
name = "clock_skew"
build = "make -s damage-db DAMAGE=tests/faults/clock_skew.tcl THREADS=1"
command = "make -s clock-report THREADS=1"
says = "FAIL skew"
release = true
needs = ["build/final/vffn.odb"]

# The gate engine's cells on their SLVT twins
[[fault]]
name = "slvt_share"
build = "make -s damage-db DAMAGE=tests/faults/slvt_swap.tcl THREADS=1"
command = "make -s metrics THREADS=1"
says = "FAIL SLVT share"
release = true
needs = ["build/final/vffn.odb"]

# The gate lanes' flops on the root clock
[[fault]]
name = "ungated_flops"
build = "make -s damage-db DAMAGE=tests/faults/ungated_flops.tcl THREADS=1"
command = "make -s metrics THREADS=1"
says = "FAIL clock-gated share"
release = true
needs = ["build/final/vffn.odb"]

# Most VDD via stacks from the rails to M9 removed
[[fault]]
name = "ir_vias"
build = "make -s damage-db DAMAGE=tests/faults/ir_vias.tcl THREADS=1"
command = "make -s ir-estimate THREADS=1"
says = "FAIL VDD drop"
release = true
needs = ["build/final/vffn.odb"]

# One scan input moved past its neighbour in chain 3
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_chain.py build/final/vffn.v build/scan/stitched.chains.rpt"
command = "make -s scan-sim"
says = "SCAN FAIL"
release = true
needs = ["build/final/vffn.v", "build/scan/stitched.chains.rpt"]

# One input of a spare NAND2 taken off its tie net
[[fault]]
name = "spare_used"
build = "python3 tests/faults/spare_used.py build/final/vffn.def"
command = "make -s spare-map"
says = "spare pins are used"
release = true
needs = ["build/final/vffn.def"]

# The abstract of release 1.0, every layer blocked over the whole die
[[fault]]
name = "whole_die_obstruction"
build = "python3 tests/faults/whole_die_obstruction.py views/vffn.lef"
command = "make -s check-pin-access"
says = "PIN ACCESS FAIL: wire or via shapes inside the block's obstruction"

# The request valid register without its reset
[[fault]]
patch = "tests/faults/req_valid_reset.patch"
command = "make -s xprop-sim"
says = "XPROP FAIL"

# Every clock gate of the sparse engines and their buffers held open by its test
# enable, but the up accumulator's, whose register needs it
[[fault]]
name = "sparse_gates_open"
build = "python3 tests/faults/open_gates.py build/final/vffn.v u_up_engine.u_cg_control.u_icg u_up_engine.u_cg_region.u_icg u_up_engine.u_cg_partial.u_icg 'u_up_engine.u_cg_tree_?.u_icg' u_up_engine.u_cg_hidden.u_icg 'u_down_engine.*' u_row_buffer.u_cg_region.u_icg 'u_up_buf?.*' 'u_dn_buf?.*' 'u_act_up.*'"
command = "make -s power THREADS=1"
says = "FAIL 10% density is"
release = true
needs = ["build/final/vffn.v", "build/final/vffn.odb", "build/final/vffn.spef"]

# Clock gates held open through the idle window, but those of the port registers and
# chain ends, which the bench watches while idle
[[fault]]
patch = "tests/faults/idle_gates_open.patch"
build = "python3 tests/faults/kept_shut.py build/final/vffn.v build/scan/stitched.chains.rpt build/power/kept_shut.txt"
command = "make -s power THREADS=1"
says = "FAIL idle is"
release = true
needs = ["build/final/vffn.v", "build/final/vffn.odb", "build/final/vffn.spef"]
