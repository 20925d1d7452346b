# Clock tree of each level: insertion delay and skew over its registers

set script [file normalize [info script]]
source [file join [file dirname $script] report.tcl]

set out_dir [setting CLOCK_OUT build/targets/clock_tree]
set levels [setting CLOCK_LEVELS {slice top}]
set corners [setting CLOCK_CORNERS {SS TT FF}]

# Under tclsh the script runs itself in the timer, once for each level and corner.
if {[info commands link_design] eq ""} {
  set runs {}
  foreach level $levels {
    foreach corner $corners {
      lappend runs ${level}_$corner [list CLOCK_LEVEL $level CLOCK_CORNER $corner]
    }
  }
  run_sessions $script $out_dir $runs
  finish
}

# One session. The top is linked with its slices, and only its own registers
# count, from its clock port.
source [file join [file dirname $script] timing.tcl]
session_results $out_dir
set level [setting CLOCK_LEVEL]
set corner [setting CLOCK_CORNER]
set label ${level}_$corner
set target "insertion and skew measured on a built tree"

check clock_tree_$label $target {
  read_corner $corner
  read_verilog [readable [setting SLICE_NETLIST]]
  if {$level eq "top"} {
    read_verilog [readable [setting TOP_NETLIST]]
    link_design mre_top
    read_parasitics [setting TOP_SPEF_$corner]
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      read_parasitics [setting SLICE_SPEF_$corner] $slice
    }
  } else {
    link_design mre_slice
    read_parasitics [setting SLICE_SPEF_$corner]
  }
  set missing [unannotated_drivers]
  if {[llength $missing]} {
    error "[llength $missing] drivers without parasitics: [examples $missing]"
  }
  set fault [clock_tree_fault clk]
  if {$fault ne ""} {
    error $fault
  }

  # The SDC gives the clock and its driver. Without ::clock_tree_built its
  # port delays skip the arrival search, which is of no use here.
  read_sdc [readable [setting SDC_DIR constraints]/mre_${level}_func.sdc]
  set_propagated_clock [all_clocks]
  set root [port_arrival clk]
  set pins {}
  foreach pin [register_clock_pins] {
    if {![regexp {^u_slice\d/} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set arrivals [dict map {pin time} [clock_arrivals $pins] {expr {$time - $root}}]
  set times [dict values $arrivals]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set channel [open $out_dir/$label.arrivals w]
  dict for {pin time} $arrivals {
    puts $channel [format "%.1f %s" $time $pin]
  }
  close $channel
  list 1 [format "insertion min %.1f, mean %.1f, max %.1f ps over %d registers, skew %.1f ps" \
    $earliest [mean $times] $latest [llength $times] [expr {$latest - $earliest}]]
}

close $result_channel
exit [expr {$failed > 0}]
