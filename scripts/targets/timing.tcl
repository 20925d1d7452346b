# Timing sessions: kit views of one corner, the levels' netlists and
# parasitics, and clock measurements

suppress_msg 1212

# The same Liberty files as sign-off: one dated release of each group
proc read_corner {corner} {
  set platform [setting PLATFORM_DIR]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      if {![llength $files]} {
        error "no $group $vt library at $corner in $platform"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram_256x64} {
    read_liberty [readable $platform/lib/NLDM/$macro.lib]
  }
}

# Parasitics of a level. Sign-off writes a flat layout's names with '|', so
# OpenSTA's path divider follows the file's while it is read. The router's
# timer takes the divider from the file and has no such command.
proc read_parasitics {file {path ""}} {
  set channel [open [readable $file]]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*D_NET*" $line]} {
      break
    }
  }
  close $channel
  set follow [expr {[info commands sta::set_path_divider] ne ""}]
  if {$follow} {
    sta::set_path_divider $divider
  }
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  if {$follow} {
    sta::set_path_divider /
  }
}

# Drivers without parasitics, less tie cells and pins that drive nothing
proc unannotated_drivers {} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set missing {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
    lappend missing $name
  }
  return $missing
}

proc is_clock_gate {instance} {
  string match ICG* [get_property $instance ref_name]
}

# A clock tree is built when the level's clock net reaches no register or
# clock gate directly. Returns the fault, or nothing.
proc clock_tree_fault {net_name} {
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    return "no clock net $net_name"
  }
  set direct 0
  set buffers 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [get_cells -quiet -of_objects $pin]
    if {$instance eq "" || [get_property $instance is_hierarchical]} {
      continue
    }
    set cell [get_property $instance ref_name]
    if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      incr buffers
    } elseif {[is_clock_gate $instance] || [get_property $instance is_memory] || [regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
      incr direct
    }
  }
  if {$direct || !$buffers} {
    return "no clock tree: $net_name reaches $direct register, macro and clock gate pins directly and drives $buffers buffers"
  }
  return ""
}

# Register clock pins of standard-cell flops; macros and clock gates are no
# registers of the tree.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance is_memory] || [is_clock_gate $instance] || [is_tied_spare $instance $pin]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# A spare flop waits for a metal fix with its clock pin tied low, so no clock
# reaches it.
proc is_tied_spare {instance pin} {
  if {![string match spare_* [get_name $instance]]} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# Rising clock arrival at each pin, midway between early and late, in ps
proc clock_arrivals {pins} {
  set times {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict set times [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  return $times
}

# Arrival at the inputs on the clock port's net: the delay of the port's
# driving cell, which the insertion delay leaves out
proc port_arrival {net_name} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {![get_property [get_cells -of_objects $pin] is_hierarchical]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "nothing on $net_name"
  }
  tcl::mathfunc::min {*}[dict values [clock_arrivals $pins]]
}

proc mean {values} {
  if {![llength $values]} {
    error "nothing to average"
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
