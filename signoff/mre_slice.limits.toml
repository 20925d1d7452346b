# Haddock-MRE slice: limits from the specification
kind = "block"
kit = "asap7"

# planned size: the specification's estimate of 22,000 cells
cells = 22000

[limits]
# the 3% static drop is shared: 1% in the slice, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_128x64 = 1.2

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_copy_rate_pct"
min = 98.0

[[goal]]
figure = "bench_max_header_latency_cycles"
max = 6

# outline at the 52% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 14000
