# Verilog netlist of a placed or routed level for gate-level simulation, without
# the physical-only cells, which have no simulation models
source flow/common/kit.tcl

read_kit
read_db $::env(STAGE_IN)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
