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
  shared_tail {
    # A buffer on the last flop's output of every chain feeds a logic load as
    # well as the way to scan_out. The restitch must leave their inputs alone.
    set ::shared_checks {}
    foreach chain [walk_scan_chains] {
      set index [dict get $chain index]
      set net [output_net [lindex [dict get $chain flops] end]]
      set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_full_name $pin}]
      set logic [lsearch -inline -not -regexp $loads {/SI$}]
      set scan [lsearch -inline -regexp $loads {/A$}]
      if {$logic eq "" || $scan eq ""} {
        continue
      }
      make_instance shared_tail_buffer_$index [get_lib_cells BUFx2_ASAP7_75t_R]
      make_net shared_tail_net_$index
      connect_pin $net shared_tail_buffer_$index/A
      connect_pin shared_tail_net_$index shared_tail_buffer_$index/Y
      foreach name [list $logic $scan] {
        disconnect_pin $net [get_pins $name]
        connect_pin shared_tail_net_$index [get_pins $name]
      }
      lappend ::shared_checks [list $index [get_full_name $net] $logic]
    }
    if {![llength $::shared_checks]} {
      error "no chain's last flop has a logic load and a buffer towards scan_out"
    }
  }
  default {
    error "no case $::env(CASE)"
  }
}

restitch_scan_chains $::env(REPORTS)

if {[info exists ::shared_checks]} {
  set moved 0
  foreach check $::shared_checks {
    lassign $check index original logic
    set input [get_full_name [get_nets -of_objects [get_pins shared_tail_buffer_$index/A]]]
    set driver [get_full_name [get_nets -of_objects [get_pins $logic]]]
    if {$input ne $original || $driver ne "shared_tail_net_$index"} {
      puts "shared buffer of chain $index moved: its input is $input, the logic load sits on $driver"
      incr moved
    }
  }
  if {$moved} {
    exit 1
  }
  puts "shared buffers kept on [llength $::shared_checks] chains"
}
