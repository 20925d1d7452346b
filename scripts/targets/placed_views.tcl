# Netlist and estimated parasitics of one placed level, for timing before routing

source flow/common/kit.tcl
set_thread_count 2

read_kit
read_db $::env(STAGE_IN)
source $platform/setRC.tcl

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
