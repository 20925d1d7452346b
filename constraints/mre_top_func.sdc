# mre_top, functional mode (ps, fF)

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

# The slices' group banks are loaded only when the top is timed flat.
set group_banks [get_lib_cells -quiet */fakeram_256x128]
if {[llength $group_banks]} {
  set_timing_derate -early 0.90 -cell_delay $group_banks
  set_timing_derate -late 1.10 -cell_delay $group_banks
  set_timing_derate -early 1.10 -cell_check $group_banks
  set_timing_derate -late 1.10 -cell_check $group_banks
}

# Scan enable is low in functional mode. The shift mode times it as an input.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# crossbar: descriptors, credits and copies
set_input_delay {*}$outside -max 500 [get_ports {desc_valid[*] desc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid[*] desc_data[*]}]
set_output_delay {*}$outside -max 625 [get_ports {desc_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {desc_ready[*]}]
set_input_delay {*}$outside -max 690 [get_ports {credit_return[*] credit_up}]
set_input_delay {*}$outside -min 0 [get_ports {credit_return[*] credit_up}]
set_output_delay {*}$outside -max 625 [get_ports {copy_valid[*] copy_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {copy_valid[*] copy_data[*]}]

# up-tree output
set_output_delay {*}$outside -max 625 [get_ports {up_valid up_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {up_valid up_data[*]}]

# reset and scan chains
set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in[*]}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
