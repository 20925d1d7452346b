# Flat timing of the top with its four slices

set script [file normalize [info script]]
source [file join [file dirname $script] report.tcl]

set out_dir [setting FLAT_OUT build/targets/flat]
set sessions [setting FLAT_SESSIONS {func SS shift SS func TT shift TT func FF shift FF}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set arrival_limit 30.0

# Under tclsh the script runs itself in sta, once for each mode and corner,
# and each session judges setup and hold.
if {[info commands link_design] eq ""} {
  set runs {}
  foreach {mode corner} $sessions {
    lappend runs ${mode}_$corner [list FLAT_MODE $mode FLAT_CORNER $corner]
  }
  run_sessions $script $out_dir $runs
  finish
}

# One session
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set label ${mode}_$corner
set note [expr {[info exists env(FLAT_NOTE)] && $env(FLAT_NOTE) ne "" ? " ($env(FLAT_NOTE))" : ""}]
source [file join [file dirname $script] timing.tcl]
session_results $out_dir

proc spef_of {level} {
  setting [string toupper $level]_SPEF_$::corner
}

check design_$label "the top linked with four slices" {
  read_corner $corner
  read_verilog [readable [setting SLICE_NETLIST]]
  read_verilog [readable [setting TOP_NETLIST]]
  link_design mre_top
  set missing [lmap slice $slices {if {[get_cells -quiet $slice] ne ""} continue; set slice}]
  if {[llength $missing]} {
    error "no instance [join $missing ", "]"
  }
  list 1 "[setting TOP_NETLIST] with [setting SLICE_NETLIST] at [join $slices ", "]"
}
if {[get_cells -quiet u_slice0] eq ""} {
  exit 1
}

proc read_all_parasitics {} {
  read_parasitics [spef_of top]
  foreach slice $::slices {
    read_parasitics [spef_of slice] $slice
  }
}

# Both levels must have their clock tree, or the check fails.
set tree_faults {}
foreach net {clk u_slice0/clk} {
  set fault [clock_tree_fault $net]
  if {$fault ne ""} {
    lappend tree_faults $fault
  }
}

check constraints_$label "the mode's SDC, both levels' parasitics and clock trees" {
  if {[llength $::tree_faults]} {
    error "no clock tree to time: [join $::tree_faults "; "]"
  }
  set sdc [readable [setting SDC_DIR constraints]/mre_top_$mode.sdc]
  set ::clock_tree_built 1
  read_all_parasitics
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation

  # The SDC asks for clock arrivals, and the timer then keeps each net's
  # reduced model, which its loads would not reach: read the parasitics again.
  read_all_parasitics
  set missing [unannotated_drivers]
  if {[llength $missing]} {
    error "[llength $missing] drivers without parasitics: [examples $missing]"
  }
  list 1 "[file tail $sdc], [spef_of top] and [spef_of slice], propagated clocks"
}
if {[llength $tree_faults]} {
  close $result_channel
  exit 1
}

set boundary [get_pins [lmap slice $slices {string cat $slice /*}]]
foreach {delay check} {max setup min hold} {
  check slack_${check}_$label "no negative $check slack" {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded > $out_dir/paths_${check}_$label.rpt
    list [expr {$worst >= 0}] [format "%s WNS %.1f ps, TNS %.1f ps%s" $check $worst $total $note]
  }

  check crossing_${check}_$label "no negative $check slack across the slice pins" {
    set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no path crosses the slice pins"
    }
    set worst [lindex $paths 0]
    set slack [sta::time_sta_ui [$worst slack]]
    set from [get_full_name [[[$worst path] start_path] pin]]
    set to [get_full_name [[$worst path] pin]]
    report_checks -through $boundary -path_delay $delay -group_path_count 20 -format full_clock_expanded \
      > $out_dir/crossing_${check}_$label.rpt
    list [expr {$slack >= 0}] [format "%.1f ps from %s to %s%s" $slack $from $to $note]
  }
}

# The top's share of each slice port group at SS against the slice's budget,
# measured as the slice's own constraints count it: from the mean clock arrival at that slice's registers
# to the first cell behind an input pin, or from the last cell before an output
# pin to the capture less the setup uncertainty.
set side_inputs {tok_credit cfg_credit tbl_valid tbl_write tbl_addr[*] tbl_wdata[*] rel_valid rel_data[*]}
set crossbar_inputs {desc_valid desc_data[*] credit_return[*] scan_in[*]}
set port_groups [list \
  descriptor in 600 {desc_valid desc_data[*]} \
  credit in 800 {credit_return[*]} \
  reset in 200 {rst_n} \
  scan in 625 {scan_in[*]} \
  side in 750 $side_inputs \
  ready out 825 {desc_ready} \
  copy out 800 {copy_valid copy_data[*]} \
  scan out 725 {scan_out[*]} \
  side out 775 {tok_valid tok_data[*] cfg_valid cfg_data[*] tbl_credit tbl_rvalid tbl_rdata[*] rel_credit}]
proc leaf_pins {pin direction inside} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[get_property $other is_hierarchical] || [get_property $other direction] ne $direction} {
      continue
    }
    if {[string match $inside/* [get_full_name $other]]} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}
proc pin_arrival {pin} {
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}
if {$mode eq "func" && $corner eq "SS"} {
  set period [expr {[get_property [get_clocks clk] period]}]
  set register_times [clock_arrivals [register_clock_pins]]
  foreach {group direction budget ports} $port_groups {
    check budget_${group}_$direction "the top's share of slice $group ${direction}puts at most $budget ps" {
      set worst {}
      foreach slice $::slices {
        set times [dict values [dict filter $register_times key $slice/*]]
        set slice_mean [mean $times]
        foreach port $ports {
          foreach pin [get_pins $slice/$port] {
            if {$direction eq "in"} {
              foreach load [leaf_pins $pin input $slice] {
                set outside [expr {[pin_arrival $load] - $slice_mean}]
                if {![llength $worst] || $outside > [lindex $worst 0]} {
                  set worst [list $outside [get_full_name $pin]]
                }
              }
            } else {
              foreach driver [leaf_pins $pin output $slice] {
                set required [expr {[pin_arrival $driver] + [get_property $driver slack_max]}]
                set outside [expr {$period + $slice_mean - 30.0 - $required}]
                if {![llength $worst] || $outside > [lindex $worst 0]} {
                  set worst [list $outside [get_full_name $pin]]
                }
              }
            }
          }
        }
      }
      if {![llength $worst]} {
        error "no leaf pin behind the slices' $group ${direction}puts"
      }
      list [expr {[lindex $worst 0] <= $budget}] [format "%.0f ps at %s" {*}$worst]
    }
  }
}

# The minimum budgets at FF: the top's data must reach the first cell behind a
# slice pin no sooner than the budget after the mean clock arrival at that
# slice's registers.
proc pin_arrival_min {pin} {
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}
set minimum_groups [list \
  side [setting SIDE_MIN_BUDGET 0] $side_inputs \
  crossbar [setting CROSSBAR_MIN_BUDGET -15] $crossbar_inputs]
if {$mode eq "func" && $corner eq "FF"} {
  set register_times [clock_arrivals [register_clock_pins]]
  foreach {group minimum ports} $minimum_groups {
    check budget_${group}_in_min "the top's data at slice $group inputs at least $minimum ps after the mean" {
      set worst {}
      foreach slice $::slices {
        set slice_mean [mean [dict values [dict filter $register_times key $slice/*]]]
        foreach port $ports {
          foreach pin [get_pins $slice/$port] {
            foreach load [leaf_pins $pin input $slice] {
              set outside [expr {[pin_arrival_min $load] - $slice_mean}]
              if {![llength $worst] || $outside < [lindex $worst 0]} {
                set worst [list $outside [get_full_name $pin]]
              }
            }
          }
        }
      }
      if {![llength $worst]} {
        error "no leaf pin behind the slices' $group inputs"
      }
      list [expr {[lindex $worst 0] >= $minimum}] [format "%.0f ps at %s" {*}$worst]
    }
  }
}

check clock_arrival_$label "slice and top registers' mean arrivals within $arrival_limit ps" {
  set arrivals [clock_arrivals [register_clock_pins]]
  set slice_times {}
  set top_times {}
  dict for {pin time} $arrivals {
    if {[regexp {^u_slice\d/} $pin]} {
      lappend slice_times $time
    } else {
      lappend top_times $time
    }
  }
  set slice_mean [mean $slice_times]
  set top_mean [mean $top_times]
  set difference [expr {$slice_mean - $top_mean}]
  list [expr {abs($difference) <= $arrival_limit}] \
    [format "%+.1f ps (slices %.1f ps over %d registers, top %.1f ps over %d)%s" \
      $difference $slice_mean [llength $slice_times] $top_mean [llength $top_times] $note]
}

close $result_channel
exit [expr {$failed > 0}]
