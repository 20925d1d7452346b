# Placed cells by kind, and the hold cells of a routed level by the endpoint
# that each one serves, with the hold slack that each class would have without
# its cells
source flow/common/kit.tcl
set_thread_count 4

set level $::env(LEVEL)
if {$level eq "top"} {
  source flow/top/corners.tcl
} else {
  set corners {ss tt ff}
  define_corners {*}$corners
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner \
          [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# The port delays count from the register nearest the mean arrival on these
# wires.
read_checked_sdc $::env(FLOW_SDC)
set block [block]

# Cell kinds. Hold cells are the repair's hold buffers, the hold ECO's cells
# and any delay cell (HB) that stands in front of a port or pin.
proc kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    return fill
  }
  if {[string match TAPCELL* $master]} {
    return physical
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[regexp {^(hold|eco_hold_)} $name] || [string match HB* $master]} {
    return hold
  }
  if {[regexp {^(clkbuf_|clkload|cts_)} $name]} {
    return clock
  }
  if {[regexp {^(input|output)[0-9]+$} $name] || [string match *_buffer $name]} {
    return port
  }
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  return logic
}

set counts [dict create]
set hold_cells {}
foreach inst [$block getInsts] {
  set kind [kind $inst]
  dict incr counts $kind
  if {$kind eq "hold"} {
    lappend hold_cells $inst
  }
}
set placed 0
set lines {}
foreach kind {logic clock port hold spare physical macro} {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  incr placed $count
  lappend lines [format "cells %-9s %7d" $kind $count]
}
lappend lines [format "cells %-9s %7d (fill and decap not counted)" placed $placed]

# Endpoint classes
proc clock_leaf {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return [get_full_name $net]
  }
  get_full_name [[lindex $drivers 0] instance]
}

proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return {}
}

proc endpoint_class {path} {
  global level macro_masters
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {[get_property $end is_port]} {
    return port
  }
  set inst [$end instance]
  set master [get_property $inst ref_name]
  if {$master eq "mre_slice"} {
    return slice_pin
  }
  if {$master in $macro_masters} {
    return sram
  }
  set from_port [get_property $start is_port]
  if {[get_name $end] eq "SI"} {
    if {$from_port} {
      return scan_from_port
    }
    set launch [clock_pin [$start instance]]
    set capture [clock_pin $inst]
    if {$launch eq "" || $capture eq ""} {
      return scan_other
    }
    if {[clock_leaf $launch] eq [clock_leaf $capture]} {
      return scan_same_leaf
    }
    return scan_cross_leaf
  }
  if {$from_port} {
    return register_from_port
  }
  if {[get_property $start is_port] == 0 && [get_property [$start instance] ref_name] eq "mre_slice"} {
    return register_from_slice
  }
  return register
}

# Each hold cell serves the endpoint of the worst FF hold path through it.
set classes {scan_same_leaf scan_cross_leaf scan_from_port scan_other sram port slice_pin
  register_from_port register_from_slice register}
set class_cells [dict create]
set port_cells [dict create]
set endpoints [dict create]
foreach inst $hold_cells {
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set path [lindex [find_timing_paths -path_delay min -scenes ff -through $output] 0]
  if {$path eq ""} {
    dict incr class_cells unserved
    continue
  }
  set class [endpoint_class $path]
  dict incr class_cells $class
  foreach side {startpoint endpoint} {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} {
      regsub {\[.*} [get_full_name $pin] {} port
      dict incr port_cells "$class $port"
    }
  }
  dict set endpoints [get_full_name [get_property $path endpoint]] $class
}

# Hold slack at each endpoint with the cells, on the extracted wires
proc slack_at {name corner} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    return {}
  }
  set path [lindex [find_timing_paths -path_delay min -scenes $corner -to $object] 0]
  if {$path eq ""} {
    return {}
  }
  get_property $path slack
}

proc class_slacks {corner} {
  global endpoints
  set worst [dict create]
  set short [dict create]
  dict for {pin class} $endpoints {
    set slack [slack_at $pin $corner]
    if {$slack eq ""} {
      continue
    }
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
    if {$slack < 0} {
      dict incr short $class
    }
  }
  list $worst $short
}

lassign [class_slacks ff] with_ff -
lassign [class_slacks tt] with_tt -

# Without the cells, on placement estimates for every net
set names [lmap inst $hold_cells {$inst getName}]
if {[llength $names]} {
  remove_buffers {*}$names
}
estimate_parasitics -placement
read_checked_sdc $::env(FLOW_SDC)
lassign [class_slacks ff] without_ff short_ff
lassign [class_slacks tt] without_tt short_tt

proc figure {table class} {
  if {[dict exists $table $class]} {
    return [format %.1f [dict get $table $class]]
  }
  return -
}
lappend lines "" [format "%-20s %6s %9s %9s %9s %9s %9s %9s %9s" class cells endpoints \
  "FF with" "TT with" "FF w/o" "TT w/o" "FF <0" "TT <0"]
set total 0
foreach class [concat $classes unserved] {
  set cells [expr {[dict exists $class_cells $class] ? [dict get $class_cells $class] : 0}]
  set ends [llength [lsearch -all [dict values $endpoints] $class]]
  if {!$cells} {
    continue
  }
  incr total $cells
  lappend lines [format "%-20s %6d %9d %9s %9s %9s %9s %9s %9s" $class $cells $ends \
    [figure $with_ff $class] [figure $with_tt $class] [figure $without_ff $class] [figure $without_tt $class] \
    [expr {[dict exists $short_ff $class] ? [dict get $short_ff $class] : 0}] \
    [expr {[dict exists $short_tt $class] ? [dict get $short_tt $class] : 0}]]
}
lappend lines [format "%-20s %6d" "hold cells" $total]

# Cells on paths from or to a port, by class and port
lappend lines ""
foreach key [lsort [dict keys $port_cells]] {
  lappend lines [format "%-20s %-16s %6d" {*}$key [dict get $port_cells $key]]
}
puts [join $lines \n]
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
