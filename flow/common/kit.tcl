# Kit views and the stage plumbing shared by every layout script

set platform $::env(PLATFORM_DIR)

# Only the level's own macros are read, so that a constraint on another level's
# macro matches nothing here, as in sign-off.
set macro_masters $::env(MACROS)

proc read_kit {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }

  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Read the kit, the previous stage's database and the layout constraints. Repairs
# keep to the cells that synthesis may use.
proc open_stage {database} {
  global platform
  read_kit
  read_db $database
  read_checked_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
}

# The SDC is read with its queries watched, so that a name that matches nothing is
# counted as a fault rather than passed over with a warning. A query with -quiet
# may match nothing.
set unmatched {}
proc read_checked_sdc {file} {
  global unmatched
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unwatched_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::unwatched_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  try {
    read_sdc $file
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::unwatched_$query ::$query
    }
  }
  foreach miss $unmatched {
    puts "unmatched constraint query: $miss"
  }
}

proc block {} {
  [[ord::get_db] getChip] getBlock
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc save_stage {database} {
  file mkdir [file dirname $database]
  write_db $database
}

# Reference for the port delays: the register clock pin nearest the mean clock
# arrival of the registers over the corners, the same rule that sign-off's
# helper applies. The router's timer does not flag the SRAMs as macros, so the
# helper would take an SRAM clock pin, which arrives 8 to 12 ps after the
# registers' mean at the top. Macros, hardened blocks and clock gates are no
# sinks here. Before the tree the delays count from the clock itself.
proc register_reference {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [get_clocks $clock]
  set head "($clock ^) r "
  set corners [lmap scene [sta::scenes] {$scene name}]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set times {}
    foreach corner $corners {
      with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin] at $corner"
      }
      lappend times [expr {($early + $late) / 2}]
    }
    dict set arrivals $pin $times
  }
  set means {}
  foreach index [lsearch -all $corners *] {
    set values [lmap times [dict values $arrivals] {lindex $times $index}]
    lappend means [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  set ranked {}
  dict for {pin times} $arrivals {
    set gap [tcl::mathfunc::max {*}[lmap time $times mean $means {expr {abs($time - $mean)}}]]
    lappend ranked [list $gap [get_full_name $pin] $pin]
  }
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  list -clock $clock -reference_pin [lindex $best 2]
}

# Hold cells. Repair may use the kit's delay cells in the regular threshold,
# which give 20 to 40 ps at FF in one cell where buffers would take two or
# three, with the least leakage of the three thresholds.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
