# mre_slice, functional clock for synthesis and layout (ps, fF)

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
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
# output's hold check, and sign-off's timer its early one, about 16 ps sooner at
# FF in the slice. The minimum output delays here stand 15 ps above sign-off's
# zero, so that the flow stays at least as strict as sign-off at every corner.
set output_hold_offset 15

# crossbar: descriptors, credits and copies
# The chip's zero minimum delay counts from the top's mean clock arrival, and a
# slice's registers were clocked up to 12.5 ps after it at FF on run 016's
# top, so the slice's inputs from the die edge take a minimum of -15 ps.
set crossbar_minimum -15
# The top's share at SS as the flat-timing script measured it on run 016's
# routed top, with 25 to 45 ps of margin.
set_input_delay {*}$outside -max 600 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min $crossbar_minimum [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max 825 [get_ports desc_ready]
set_output_delay {*}$outside -min $output_hold_offset [get_ports desc_ready]
set_input_delay {*}$outside -max 800 [get_ports {credit_return[*]}]
set_input_delay {*}$outside -min $crossbar_minimum [get_ports {credit_return[*]}]
set_output_delay {*}$outside -max 800 [get_ports {copy_valid copy_data[*]}]
set_output_delay {*}$outside -min $output_hold_offset [get_ports {copy_valid copy_data[*]}]

# channels to and from the top: 60% of the period outside the slice, 62% for
# the outputs, which the outer slices send across the inner ones
set side_inputs [get_ports {tok_credit cfg_credit tbl_valid tbl_write tbl_addr[*] tbl_wdata[*] rel_valid rel_data[*]}]
set side_outputs [get_ports {tok_valid tok_data[*] cfg_valid cfg_data[*] tbl_credit tbl_rvalid tbl_rdata[*] rel_credit}]
set_input_delay {*}$outside -max 750 $side_inputs
set_input_delay {*}$outside -min 0 $side_inputs
set_output_delay {*}$outside -max 775 $side_outputs
set_output_delay {*}$outside -min $output_hold_offset $side_outputs

# The reset comes from the top's register beside the pin.
set_input_delay {*}$outside -max 200 [get_ports rst_n]

# scan enable and scan chains
# Scan enable gets no case analysis here, unlike in the sign-off modes, so that
# shift paths into the SI pins get hold repair and scan_en gets a buffer tree.
set_input_delay {*}$outside -max 625 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min $crossbar_minimum [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 725 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_hold_offset [get_ports {scan_out[*]}]
