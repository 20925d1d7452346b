# mre_slice, functional mode, with the top's port names: the slice's desc_valid
# is one bit and its descriptor ready is desc_ready, not desc_ready[*]
create_clock -name clk -period 1250.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 675.0000 -clock [get_clocks {clk}] -max [get_ports {desc_valid[*]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {desc_valid[*]}]
set_output_delay 950.0000 -clock [get_clocks {clk}] -max [get_ports {desc_ready[*]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {desc_ready[*]}]
