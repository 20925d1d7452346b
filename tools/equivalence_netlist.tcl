# Netlist of a placed level for eqcheck (laypnr): taps left out, and the scan outputs
# taken off, since the RTL holds them low and the chains drive them here.
source flow/common/kit.tcl

read_kit
read_db $::env(STAGE_IN)
foreach bterm [[block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
