# One case of the scan restitch on the placed slice, named by CASE
source flow/common/kit.tcl
source flow/common/scan_leaves.tcl
open_stage $::env(STAGE_IN)

proc chain_flop {index position} {
  foreach chain [walk_scan_chains] {
    if {[dict get $chain index] == $index} {
      return [lindex [dict get $chain flops] $position]
    }
  }
  error "no chain $index"
}

proc scan_input {flop} {
  get_pins -of_objects $flop -filter "name == SI"
}

switch $::env(CASE) {
  good {}
  open_hop {
    set pin [scan_input [chain_flop 6 99]]
    disconnect_pin [get_nets -of_objects $pin] $pin
  }
  crossed {
    set pin [scan_input [chain_flop 5 9]]
    set net [output_net [chain_flop 2 49]]
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin $net $pin
  }
  location_order {
    set faults [leaf_order_faults [walk_scan_chains]]
    puts "[llength $faults] leaf order faults[expr {[llength $faults] ? ", first: [lindex $faults 0]" : ""}]"
    exit [expr {[llength $faults] > 0}]
  }
  default {
    error "no case $::env(CASE)"
  }
}

restitch_scan_chains $::env(REPORTS)
