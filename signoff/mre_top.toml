include = "signoff/mre_top.limits.toml"
design = "designs/mre_top.json"
patience = 2

[files]
synth = "build/synth/mre_top.v"
def = "build/mre_top/final.def"
gds = "build/mre_top/final.gds"

[[macro]]
name = "mre_slice"
lef = "build/mre_slice/abstract.lef"
lib = { slow = "build/mre_slice/abstract_SS.lib", typical = "build/mre_slice/abstract_TT.lib", fast = "build/mre_slice/abstract_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_top_shift.sdc"]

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
