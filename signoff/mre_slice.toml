include = "signoff/mre_slice.limits.toml"
design = "designs/mre_slice.json"
patience = 2

[files]
synth = "build/synth/mre_slice.v"
def = "build/mre_slice/final.def"
gds = "build/mre_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Slice port budgets, as the constraints give them: the top's measured share at
# SS with a margin, and the reset from the top's register under the pin. The
# inputs from the die edge may come 15 ps before a slice's mean clock arrival,
# since the slices' means spread about the top's.
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [-0.015, 0.6]
output_ns = [0.0, 0.825]

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [-0.015, 0.8]

[[timing.port]]
name = "copy_*"
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "tok_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.775]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.775]

[[timing.port]]
name = "tbl_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.775]

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.775]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.015, 0.625]
output_ns = [0.0, 0.725]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.675]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [-0.015, 5.0]

[[timing.port]]
name = "credit_*"
modes = ["shift"]
input_ns = [-0.015, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.015, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/mre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

[power]
mode = "func"
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "idle_end_ns"
