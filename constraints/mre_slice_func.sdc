# mre_slice, functional mode (ps, fF)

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

# Scan enable is low in functional mode. The shift mode times it as an input.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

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
set_output_delay {*}$outside -min 0 [get_ports desc_ready]
set_input_delay {*}$outside -max 800 [get_ports {credit_return[*]}]
set_input_delay {*}$outside -min $crossbar_minimum [get_ports {credit_return[*]}]
set_output_delay {*}$outside -max 800 [get_ports {copy_valid copy_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {copy_valid copy_data[*]}]

# channels to and from the top: 60% of the period outside the slice, 62% for
# the outputs, which the outer slices send across the inner ones
set side_inputs [get_ports {tok_credit cfg_credit tbl_valid tbl_write tbl_addr[*] tbl_wdata[*] rel_valid rel_data[*]}]
set side_outputs [get_ports {tok_valid tok_data[*] cfg_valid cfg_data[*] tbl_credit tbl_rvalid tbl_rdata[*] rel_credit}]
set_input_delay {*}$outside -max 750 $side_inputs
set_input_delay {*}$outside -min 0 $side_inputs
set_output_delay {*}$outside -max 775 $side_outputs
set_output_delay {*}$outside -min 0 $side_outputs

# The reset comes from the top's register beside the pin.
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains
set_input_delay {*}$outside -max 625 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $crossbar_minimum [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 725 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
