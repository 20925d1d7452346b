include = "signoff/mre_top.limits.toml"
design = "build/prune/src/designs/mre_top.json"
patience = 2

[vars]
slice_lef = "build/mre_slice_prune/views/mre_slice.lef"
slice_slow = "build/mre_slice_prune/views/mre_slice_SS.lib"
slice_typical = "build/mre_slice_prune/views/mre_slice_TT.lib"
slice_fast = "build/mre_slice_prune/views/mre_slice_FF.lib"

# The top's layout is the base's own DEF, unchanged. It has no [frozen] table,
# because sign-off refuses a start that is the final layout itself. The GDS is
# the base top merged again with the pruned slice.
[files]
synth = "build/synth/mre_top.v"
def = "build/mre_top/final.def"
gds = "build/mre_top_prune/final.gds"

# The pruned slice's views and GDS. Its own whole run must pass on this GDS.
[[macro]]
name = "mre_slice"
lef = "$slice_lef"
gds = "build/mre_slice_prune/final.gds"
report = "build/signoff/mre_slice_prune/report.json"
lib = { slow = "$slice_slow", typical = "$slice_typical", fast = "$slice_fast" }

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
workload = "test=workload,prune"
from_ns = "busy_start_ns"
to_ns = "idle_end_ns"
# Five feed points along the M9 strap under each bump, as the power grid stage
# writes them to build/mre_top/reports/power_sources.toml
sources.VDD = [
  ["M9", 12.000, 25.680], ["M9", 12.000, 28.880], ["M9", 12.000, 32.080], ["M9", 12.000, 35.280], ["M9", 12.000, 38.480],
  ["M9", 62.000, 25.680], ["M9", 62.000, 28.880], ["M9", 62.000, 32.080], ["M9", 62.000, 35.280], ["M9", 62.000, 38.480],
  ["M9", 112.000, 25.680], ["M9", 112.000, 28.880], ["M9", 112.000, 32.080], ["M9", 112.000, 35.280], ["M9", 112.000, 38.480],
  ["M9", 162.000, 25.680], ["M9", 162.000, 28.880], ["M9", 162.000, 32.080], ["M9", 162.000, 35.280], ["M9", 162.000, 38.480],
  ["M9", 212.000, 25.680], ["M9", 212.000, 28.880], ["M9", 212.000, 32.080], ["M9", 212.000, 35.280], ["M9", 212.000, 38.480],
  ["M9", 262.000, 25.680], ["M9", 262.000, 28.880], ["M9", 262.000, 32.080], ["M9", 262.000, 35.280], ["M9", 262.000, 38.480],
  ["M9", 312.000, 25.680], ["M9", 312.000, 28.880], ["M9", 312.000, 32.080], ["M9", 312.000, 35.280], ["M9", 312.000, 38.480],
  ["M9", 362.000, 25.680], ["M9", 362.000, 28.880], ["M9", 362.000, 32.080], ["M9", 362.000, 35.280], ["M9", 362.000, 38.480],
  ["M9", 412.000, 25.680], ["M9", 412.000, 28.880], ["M9", 412.000, 32.080], ["M9", 412.000, 35.280], ["M9", 412.000, 38.480],
  ["M9", 462.000, 25.680], ["M9", 462.000, 28.880], ["M9", 462.000, 32.080], ["M9", 462.000, 35.280], ["M9", 462.000, 38.480],
  ["M9", 12.000, 75.680], ["M9", 12.000, 78.880], ["M9", 12.000, 82.080], ["M9", 12.000, 85.280], ["M9", 12.000, 88.480],
  ["M9", 62.000, 75.680], ["M9", 62.000, 78.880], ["M9", 62.000, 82.080], ["M9", 62.000, 85.280], ["M9", 62.000, 88.480],
  ["M9", 112.000, 75.680], ["M9", 112.000, 78.880], ["M9", 112.000, 82.080], ["M9", 112.000, 85.280], ["M9", 112.000, 88.480],
  ["M9", 162.000, 75.680], ["M9", 162.000, 78.880], ["M9", 162.000, 82.080], ["M9", 162.000, 85.280], ["M9", 162.000, 88.480],
  ["M9", 212.000, 75.680], ["M9", 212.000, 78.880], ["M9", 212.000, 82.080], ["M9", 212.000, 85.280], ["M9", 212.000, 88.480],
  ["M9", 262.000, 75.680], ["M9", 262.000, 78.880], ["M9", 262.000, 82.080], ["M9", 262.000, 85.280], ["M9", 262.000, 88.480],
  ["M9", 312.000, 75.680], ["M9", 312.000, 78.880], ["M9", 312.000, 82.080], ["M9", 312.000, 85.280], ["M9", 312.000, 88.480],
  ["M9", 362.000, 75.680], ["M9", 362.000, 78.880], ["M9", 362.000, 82.080], ["M9", 362.000, 85.280], ["M9", 362.000, 88.480],
  ["M9", 412.000, 75.680], ["M9", 412.000, 78.880], ["M9", 412.000, 82.080], ["M9", 412.000, 85.280], ["M9", 412.000, 88.480],
  ["M9", 462.000, 75.680], ["M9", 462.000, 78.880], ["M9", 462.000, 82.080], ["M9", 462.000, 85.280], ["M9", 462.000, 88.480],
  ["M9", 12.000, 125.680], ["M9", 12.000, 128.880], ["M9", 12.000, 132.080], ["M9", 12.000, 135.280], ["M9", 12.000, 138.480],
  ["M9", 62.000, 125.680], ["M9", 62.000, 128.880], ["M9", 62.000, 132.080], ["M9", 62.000, 135.280], ["M9", 62.000, 138.480],
  ["M9", 112.000, 125.680], ["M9", 112.000, 128.880], ["M9", 112.000, 132.080], ["M9", 112.000, 135.280], ["M9", 112.000, 138.480],
  ["M9", 162.000, 125.680], ["M9", 162.000, 128.880], ["M9", 162.000, 132.080], ["M9", 162.000, 135.280], ["M9", 162.000, 138.480],
  ["M9", 212.000, 125.680], ["M9", 212.000, 128.880], ["M9", 212.000, 132.080], ["M9", 212.000, 135.280], ["M9", 212.000, 138.480],
  ["M9", 262.000, 125.680], ["M9", 262.000, 128.880], ["M9", 262.000, 132.080], ["M9", 262.000, 135.280], ["M9", 262.000, 138.480],
  ["M9", 312.000, 125.680], ["M9", 312.000, 128.880], ["M9", 312.000, 132.080], ["M9", 312.000, 135.280], ["M9", 312.000, 138.480],
  ["M9", 362.000, 125.680], ["M9", 362.000, 128.880], ["M9", 362.000, 132.080], ["M9", 362.000, 135.280], ["M9", 362.000, 138.480],
  ["M9", 412.000, 125.680], ["M9", 412.000, 128.880], ["M9", 412.000, 132.080], ["M9", 412.000, 135.280], ["M9", 412.000, 138.480],
  ["M9", 462.000, 125.680], ["M9", 462.000, 128.880], ["M9", 462.000, 132.080], ["M9", 462.000, 135.280], ["M9", 462.000, 138.480],
]
sources.VSS = [
  ["M9", 37.000, 25.680], ["M9", 37.000, 28.880], ["M9", 37.000, 32.080], ["M9", 37.000, 35.280], ["M9", 37.000, 38.480],
  ["M9", 87.000, 25.680], ["M9", 87.000, 28.880], ["M9", 87.000, 32.080], ["M9", 87.000, 35.280], ["M9", 87.000, 38.480],
  ["M9", 137.000, 25.680], ["M9", 137.000, 28.880], ["M9", 137.000, 32.080], ["M9", 137.000, 35.280], ["M9", 137.000, 38.480],
  ["M9", 187.000, 25.680], ["M9", 187.000, 28.880], ["M9", 187.000, 32.080], ["M9", 187.000, 35.280], ["M9", 187.000, 38.480],
  ["M9", 237.000, 25.680], ["M9", 237.000, 28.880], ["M9", 237.000, 32.080], ["M9", 237.000, 35.280], ["M9", 237.000, 38.480],
  ["M9", 287.000, 25.680], ["M9", 287.000, 28.880], ["M9", 287.000, 32.080], ["M9", 287.000, 35.280], ["M9", 287.000, 38.480],
  ["M9", 337.000, 25.680], ["M9", 337.000, 28.880], ["M9", 337.000, 32.080], ["M9", 337.000, 35.280], ["M9", 337.000, 38.480],
  ["M9", 387.000, 25.680], ["M9", 387.000, 28.880], ["M9", 387.000, 32.080], ["M9", 387.000, 35.280], ["M9", 387.000, 38.480],
  ["M9", 437.000, 25.680], ["M9", 437.000, 28.880], ["M9", 437.000, 32.080], ["M9", 437.000, 35.280], ["M9", 437.000, 38.480],
  ["M9", 487.000, 25.680], ["M9", 487.000, 28.880], ["M9", 487.000, 32.080], ["M9", 487.000, 35.280], ["M9", 487.000, 38.480],
  ["M9", 37.000, 75.680], ["M9", 37.000, 78.880], ["M9", 37.000, 82.080], ["M9", 37.000, 85.280], ["M9", 37.000, 88.480],
  ["M9", 87.000, 75.680], ["M9", 87.000, 78.880], ["M9", 87.000, 82.080], ["M9", 87.000, 85.280], ["M9", 87.000, 88.480],
  ["M9", 137.000, 75.680], ["M9", 137.000, 78.880], ["M9", 137.000, 82.080], ["M9", 137.000, 85.280], ["M9", 137.000, 88.480],
  ["M9", 187.000, 75.680], ["M9", 187.000, 78.880], ["M9", 187.000, 82.080], ["M9", 187.000, 85.280], ["M9", 187.000, 88.480],
  ["M9", 237.000, 75.680], ["M9", 237.000, 78.880], ["M9", 237.000, 82.080], ["M9", 237.000, 85.280], ["M9", 237.000, 88.480],
  ["M9", 287.000, 75.680], ["M9", 287.000, 78.880], ["M9", 287.000, 82.080], ["M9", 287.000, 85.280], ["M9", 287.000, 88.480],
  ["M9", 337.000, 75.680], ["M9", 337.000, 78.880], ["M9", 337.000, 82.080], ["M9", 337.000, 85.280], ["M9", 337.000, 88.480],
  ["M9", 387.000, 75.680], ["M9", 387.000, 78.880], ["M9", 387.000, 82.080], ["M9", 387.000, 85.280], ["M9", 387.000, 88.480],
  ["M9", 437.000, 75.680], ["M9", 437.000, 78.880], ["M9", 437.000, 82.080], ["M9", 437.000, 85.280], ["M9", 437.000, 88.480],
  ["M9", 487.000, 75.680], ["M9", 487.000, 78.880], ["M9", 487.000, 82.080], ["M9", 487.000, 85.280], ["M9", 487.000, 88.480],
  ["M9", 37.000, 125.680], ["M9", 37.000, 128.880], ["M9", 37.000, 132.080], ["M9", 37.000, 135.280], ["M9", 37.000, 138.480],
  ["M9", 87.000, 125.680], ["M9", 87.000, 128.880], ["M9", 87.000, 132.080], ["M9", 87.000, 135.280], ["M9", 87.000, 138.480],
  ["M9", 137.000, 125.680], ["M9", 137.000, 128.880], ["M9", 137.000, 132.080], ["M9", 137.000, 135.280], ["M9", 137.000, 138.480],
  ["M9", 187.000, 125.680], ["M9", 187.000, 128.880], ["M9", 187.000, 132.080], ["M9", 187.000, 135.280], ["M9", 187.000, 138.480],
  ["M9", 237.000, 125.680], ["M9", 237.000, 128.880], ["M9", 237.000, 132.080], ["M9", 237.000, 135.280], ["M9", 237.000, 138.480],
  ["M9", 287.000, 125.680], ["M9", 287.000, 128.880], ["M9", 287.000, 132.080], ["M9", 287.000, 135.280], ["M9", 287.000, 138.480],
  ["M9", 337.000, 125.680], ["M9", 337.000, 128.880], ["M9", 337.000, 132.080], ["M9", 337.000, 135.280], ["M9", 337.000, 138.480],
  ["M9", 387.000, 125.680], ["M9", 387.000, 128.880], ["M9", 387.000, 132.080], ["M9", 387.000, 135.280], ["M9", 387.000, 138.480],
  ["M9", 437.000, 125.680], ["M9", 437.000, 128.880], ["M9", 437.000, 132.080], ["M9", 437.000, 135.280], ["M9", 437.000, 138.480],
  ["M9", 487.000, 125.680], ["M9", 487.000, 128.880], ["M9", 487.000, 132.080], ["M9", 487.000, 135.280], ["M9", 487.000, 138.480],
]

