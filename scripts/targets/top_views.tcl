# The top's own Liberty views against flat timing of the routed design, port
# group by port group

set script [file normalize [info script]]
source [file join [file dirname $script] report.tcl]

set out_dir [setting TOP_VIEWS_OUT build/targets/top_views]
set sessions [setting TOP_VIEWS_SESSIONS {func SS func FF shift SS shift FF}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# A view differs from the flat design by the interpolation of its tables at
# the port slews and loads and by the slice views inside it. We allow 5 ps,
# under the 8 ps of hold uncertainty that the constraints keep at every port,
# so that a view which is wrong by more than that margin fails.
set tolerance 5.0

# Port groups of the top. The scan ports are timed in the shift mode only,
# since the functional mode holds scan_en low.
set port_groups {
  desc in {desc_valid[*] desc_data[*]} {func shift}
  desc out {desc_ready[*]} {func shift}
  credit in {credit_return[*] credit_up} {func shift}
  copy out {copy_valid[*] copy_data[*]} {func shift}
  up out {up_valid up_data[*]} {func shift}
  reset in {rst_n} {func shift}
  scan in {scan_en scan_in[*]} {shift}
  scan out {scan_out[*]} {shift}
}

# Under tclsh the script runs itself in the timer: first the flat design for
# each mode and corner, then the top as its Liberty view, which is compared
# with the flat figures.
if {[info commands link_design] eq ""} {
  foreach role {flat view} {
    set runs {}
    foreach {mode corner} $sessions {
      lappend runs ${role}_${mode}_$corner [list TOP_VIEWS_ROLE $role TOP_VIEWS_MODE $mode TOP_VIEWS_CORNER $corner]
    }
    run_sessions $script $out_dir $runs
  }
  finish
}

# One session
set role [setting TOP_VIEWS_ROLE]
set mode [setting TOP_VIEWS_MODE]
set corner [setting TOP_VIEWS_CORNER]
set label ${mode}_$corner
source [file join [file dirname $script] timing.tcl]
session_results $out_dir

# Both sessions read the mode's SDC without ::clock_tree_built, so that every
# port delay counts from the clock's edge at its port and the two sessions see
# the same boundary. Their slacks are therefore no margins of the block.
proc read_mode_sdc {} {
  read_sdc [readable [setting SDC_DIR constraints]/mre_top_$::mode.sdc]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
}

# Worst slack of each group, {group direction check} -> {slack pin}
proc group_slacks {} {
  set found {}
  foreach {group direction ports modes} $::port_groups {
    if {$::mode ni $modes} {
      continue
    }
    set pins [get_ports $ports]
    foreach {check delay} {setup max hold min} {
      set side [expr {$direction eq "in" ? "-from" : "-to"}]
      set paths [find_timing_paths $side $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        error "no $check path [expr {$direction eq "in" ? "from" : "to"}] the $group ${direction}puts"
      }
      set path [lindex $paths 0]
      set pin [expr {$direction eq "in" ? [[[$path path] start_path] pin] : [[$path path] pin]}]
      dict set found [list $group $direction $check] [list [sta::time_sta_ui [$path slack]] [get_full_name $pin]]
    }
  }
  return $found
}

if {$role eq "flat"} {
  check flat_design_$label "the top linked with four slices, its parasitics and clock trees" {
    read_corner $corner
    read_verilog [readable [setting SLICE_NETLIST]]
    read_verilog [readable [setting TOP_NETLIST]]
    link_design mre_top
    foreach net {clk u_slice0/clk} {
      set fault [clock_tree_fault $net]
      if {$fault ne ""} {
        error "no clock tree to time: $fault"
      }
    }
    read_parasitics [setting TOP_SPEF_$corner]
    foreach slice $slices {
      read_parasitics [setting SLICE_SPEF_$corner] $slice
    }
    read_mode_sdc
    read_parasitics [setting TOP_SPEF_$corner]
    foreach slice $slices {
      read_parasitics [setting SLICE_SPEF_$corner] $slice
    }
    set missing [unannotated_drivers]
    if {[llength $missing]} {
      error "[llength $missing] drivers without parasitics: [examples $missing]"
    }
    list 1 "[setting TOP_NETLIST] with [setting SLICE_NETLIST], [setting TOP_SPEF_$corner]"
  }
  check flat_groups_$label "a path through every port group" {
    set slacks [group_slacks]
    set channel [open $out_dir/flat_$label.slacks w]
    dict for {key value} $slacks {
      puts $channel [list {*}$key {*}$value]
    }
    close $channel
    list 1 "[dict size $slacks] group figures in $out_dir/flat_$label.slacks"
  }
  close $result_channel
  exit [expr {$failed > 0}]
}

# The top as one cell of its Liberty view, in a wrapper with the top's ports
set view [setting TOP_VIEW_LIB]_$corner.lib
check view_design_$label "the top as its view [file tail $view]" {
  read_corner $corner
  read_liberty [readable $view]
  set channel [open [readable [setting TOP_NETLIST]]]
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] && [regexp {^\s*(wire|\w+\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $channel
  set wrapper $out_dir/view_$label.v
  set channel [open $wrapper w]
  puts $channel "module mre_top_view ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  mre_top u_top ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design mre_top_view

  # The view's setup and hold arcs carry the layout's derates and its clock to
  # output arcs none, so the mode's derates apply to it as to any cell.
  read_mode_sdc
  list 1 "[llength $names] ports of [setting TOP_NETLIST]"
}
if {$failed} {
  close $result_channel
  exit 1
}

set flat_file $out_dir/flat_$label.slacks
set flat {}
if {[file readable $flat_file]} {
  set channel [open $flat_file]
  foreach line [split [string trim [read $channel]] \n] {
    dict set flat [lrange $line 0 2] [lrange $line 3 4]
  }
  close $channel
}
set view_slacks {}
if {[catch {group_slacks} view_slacks]} {
  check view_groups_$label "a path through every port group" {
    error $::view_slacks
  }
  set view_slacks {}
}
foreach {group direction ports modes} $port_groups {
  if {$mode ni $modes} {
    continue
  }
  foreach check {setup hold} {
    set key [list $group $direction $check]
    check ${check}_${group}_${direction}_$label "view within $tolerance ps of the flat design" {
      if {![dict exists $flat $key]} {
        error "no flat figure in $flat_file"
      }
      if {![dict exists $view_slacks $key]} {
        error "no view figure"
      }
      lassign [dict get $flat $key] flat_slack flat_pin
      lassign [dict get $view_slacks $key] view_slack view_pin
      set difference [expr {$view_slack - $flat_slack}]
      list [expr {abs($difference) <= $tolerance}] \
        [format "%+.1f ps, view %.1f ps at %s, flat %.1f ps at %s" $difference $view_slack $view_pin $flat_slack $flat_pin]
    }
  }
}

close $result_channel
exit [expr {$failed > 0}]
