# A clock tree on a copy of the placed slice, so that the clock tree script has
# a tree to measure before the flow builds one

source flow/common/kit.tcl
set_thread_count 2

open_stage $::env(STAGE_IN)
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
detailed_placement

write_verilog $::env(NETLIST_OUT)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
