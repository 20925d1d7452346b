# mre_slice, functional mode, as committed: the port delays' reference comes from
# the sign-off command's helper, which a chip integrator does not have
create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [get_clocks clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 675 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*]}]
