# Haddock-MRE top: limits from the specification
kind = "block"
kit = "asap7"

# planned size: the specification's estimate of 13,000 cells of the top's own
cells = 13000

[limits]
# the 3% static drop is shared: 1% in the slice, 2% at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.0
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

# crossbar side, functional mode
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [0.0, 0.69]

[[timing.port]]
name = "copy_*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "up_*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_copy_rate_pct"
min = 98.0

[[goal]]
figure = "bench_token_rate_pct"
min = 98.0

[[goal]]
figure = "bench_max_header_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_token_latency_cycles"
max = 10

# outline from the four slices at 52%, the column and channels of 12 um or less, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 82000
