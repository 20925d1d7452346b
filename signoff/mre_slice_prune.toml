include = "signoff/mre_slice.limits.toml"
design = "build/prune/src/designs/mre_slice.json"
patience = 2

[files]
synth = "build/prune/synth/mre_slice.v"
def = "build/mre_slice_prune/final.def"
gds = "build/mre_slice_prune/final.gds"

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
# side inputs come from the top's registers, which keep them 25 ps after the
# mean clock arrival at least.
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.725]

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [0.0, 0.78]

[[timing.port]]
name = "copy_*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "tok_*"
modes = ["func"]
input_ns = [0.025, 0.75]
output_ns = [0.0, 0.775]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.025, 0.75]
output_ns = [0.0, 0.775]

[[timing.port]]
name = "tbl_*"
modes = ["func"]
input_ns = [0.025, 0.75]
output_ns = [0.0, 0.775]

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.025, 0.75]
output_ns = [0.0, 0.775]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.675]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.675]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tok_credit"
modes = ["shift"]
input_ns = [0.025, 5.0]

[[timing.port]]
name = "cfg_credit"
modes = ["shift"]
input_ns = [0.025, 5.0]

[[timing.port]]
name = "tbl_*"
modes = ["shift"]
input_ns = [0.025, 5.0]

[[timing.port]]
name = "rel_*"
modes = ["shift"]
input_ns = [0.025, 5.0]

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
workload = "test=workload,prune"
from_ns = "busy_start_ns"
to_ns = "idle_end_ns"

# The revision is an ECO on the base's routed slice: macros, ports, pins and
# the clock tree as they were, within the ECO's cell limits.
[frozen]
start = "build/mre_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 158

[[goal]]
figure = "cells_moved"
max = 300
