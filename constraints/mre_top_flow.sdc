# mre_top, functional clock for synthesis and layout (ps, fF)

# core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays and their setup and hold
# checks carry twice the derate of the cells. The timer takes the early factor
# for hold checks, so both factors of a check are over 1.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers. The layout
# scripts name the reference register themselves (register_reference), since
# the helper would take an SRAM clock pin in the router's timer.
source /opt/signoff/sdc.tcl
if {[info commands register_reference] ne ""} {
  set outside [register_reference clk]
} else {
  set outside [at_mean_arrival clk]
}

# The router's timer counts the reference register's late clock arrival into an
# output's hold check, and sign-off's timer its early one, which came 34 ps
# sooner at FF on run 013's top. The router's timer also takes back the clock
# pessimism that the launching register shares with the reference, up to 22 ps
# at a scan output (run 016). The minimum output delays here therefore stand
# only 10 ps above sign-off's zero, which keeps the flow at least as strict as
# sign-off at every port.
set output_hold_offset 10

# crossbar: descriptors, credits and copies
set_input_delay {*}$outside -max 500 [get_ports {desc_valid[*] desc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid[*] desc_data[*]}]
set_output_delay {*}$outside -max 625 [get_ports {desc_ready[*]}]
set_output_delay {*}$outside -min $output_hold_offset [get_ports {desc_ready[*]}]
set_input_delay {*}$outside -max 690 [get_ports {credit_return[*] credit_up}]
set_input_delay {*}$outside -min 0 [get_ports {credit_return[*] credit_up}]
set_output_delay {*}$outside -max 625 [get_ports {copy_valid[*] copy_data[*]}]
set_output_delay {*}$outside -min $output_hold_offset [get_ports {copy_valid[*] copy_data[*]}]

# up-tree output
set_output_delay {*}$outside -max 625 [get_ports {up_valid up_data[*]}]
set_output_delay {*}$outside -min $output_hold_offset [get_ports {up_valid up_data[*]}]

# reset, scan enable and scan chains
# Scan enable gets no case analysis here, unlike in the sign-off modes, so that
# shift paths into the SI pins get hold repair and scan_en gets a buffer tree.
set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_hold_offset [get_ports {scan_out[*]}]
