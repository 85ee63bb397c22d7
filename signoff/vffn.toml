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

[[rebuilt]]
committed = "views/vffn.lef"
built = "build/handoff/vffn.lef"

[[rebuilt]]
committed = "views/vffn_*.lib"
built = "build/handoff/vffn_*.lib"

# FAULTS

[[fault]]
patch = "tests/faults/mutant_pipe_any.patch"
command = "make engine-checks"
says = "ENGINE CHECKS FAIL: up engine control clock ran while the engine was idle"

[[fault]]
patch = "tests/faults/mutant_read_addr.patch"
command = "make engine-checks"
says = "ENGINE CHECKS FAIL: down engine accumulator read address moved in a cycle without a read"

[[fault]]
patch = "tests/faults/handshake_gate_row_request.patch"
build = "make synth THREADS=3"
command = "make xprop-synth"
says = "reset edge 3: req_valid is x, not low"
