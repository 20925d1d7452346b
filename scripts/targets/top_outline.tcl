# Outline, slice row, pin edges and routing layers of the top, from its DEF

source [file join [file dirname [info script]] report.tcl]

set def_file [setting OUTLINE_DEF]
set slice_lef [setting SLICE_LEF]
set flow_dir [setting TOP_FLOW_SCRIPTS [file join [file dirname [info script]] .. .. flow top]]

# The first estimate of the die, 453 x 147 um, is 3.08 to 1. We hold the ratio
# to 3.0 within 10%, about 45 um of width either way at that height. That lets
# the slices and the column follow their synthesised area, and a die wider than
# that has to be argued in the floorplan.
set aspect_target 3.0
set aspect_tolerance 0.10
set channel_limit 12.0
set row_order {u_slice0 u_slice1 column u_slice2 u_slice3}
set orientations {u_slice0 R0 u_slice1 R0 u_slice2 MY u_slice3 MY}
set pin_edges {
  crossbar {ports {desc_* credit_*} edge south}
  copy {ports {copy_* up_*} edge north}
}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_only_layers {M8 M9}

check design_read "the top's DEF" {
  set block [read_layout $def_file [list $slice_lef]]
  if {[$block getName] ne "mre_top"} {
    error "the DEF holds [$block getName], not mre_top"
  }
  list 1 "$def_file, [llength [$block getInsts]] instances"
}
if {![info exists block]} {
  finish
}

# Outline
check die_aspect "$aspect_target to 1 within [expr {round(100 * $aspect_tolerance)}]%" {
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  set ok [expr {abs($aspect / $aspect_target - 1) <= $aspect_tolerance}]
  list $ok [format "%.2f to 1 (%.3f x %.3f um)" $aspect [microns [$die dx]] [microns [$die dy]]]
}

# The column is the span of the top's own macros, which stand on its long edges.
set parts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "mre_slice"} {
    dict set parts [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  } elseif {[dict exists $parts column]} {
    lassign [dict get $parts column] left bottom right top
    dict set parts column [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}] {}]
  } else {
    dict set parts column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
  }
}

proc part {name} {
  if {![dict exists $::parts $name]} {
    error "no $name in the DEF"
  }
  dict get $::parts $name
}

check slice_row "[join $row_order ", "] from west to east, level" {
  set found [lsort -unique [dict keys $parts]]
  if {$found ne [lsort $row_order]} {
    error "found [join $found ", "], expected the four slices and the column's macros"
  }
  set by_x [lsort -integer -index 1 [lmap name [dict keys $parts] {list $name [lindex [part $name] 0]}]]
  set order [lmap entry $by_x {lindex $entry 0}]
  set bottoms [lsort -unique [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {lindex [part $name] 1}]]
  set ok [expr {$order eq $row_order && [llength $bottoms] == 1}]
  set text "[join $order ", "] from west to east"
  if {[llength $bottoms] == 1} {
    append text ", slices at y [format %.3f [microns [lindex $bottoms 0]]] um"
  } else {
    append text ", slices at y [join [lmap y $bottoms {format %.3f [microns $y]}] " "] um"
  }
  list $ok $text
}

check slice_orientation "[join [dict values $orientations] " "] from west to east" {
  set wrong {}
  set seen {}
  dict for {name wanted} $orientations {
    set orient [lindex [part $name] 4]
    lappend seen "$name $orient"
    if {$orient ne $wanted} {
      lappend wrong $name
    }
  }
  list [expr {![llength $wrong]}] [join $seen ", "]
}

set neighbours [lmap west [lrange $row_order 0 end-1] east [lrange $row_order 1 end] {list $west $east}]
foreach pair $neighbours {
  lassign $pair west east
  check channel_${west}_$east "above 0, at most $channel_limit um" {
    set gap [microns [expr {[lindex [part $east] 0] - [lindex [part $west] 2]}]]
    list [expr {$gap > 0 && $gap <= $channel_limit}] [format "%.3f um" $gap]
  }
}

# Pin edges
proc pin_edges {bterm die} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} {
        lappend edges south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend edges north
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend edges west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend edges east
      } else {
        lappend edges inside
      }
    }
  }
  if {![llength $edges]} {
    return unplaced
  }
  join [lsort -unique $edges] +
}

foreach {group spec} $pin_edges {
  set patterns [dict get $spec ports]
  set edge [dict get $spec edge]
  check pins_$group "[join $patterns " "] on the $edge edge" {
    set die [$block getDieArea]
    set members 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![llength [lmap pattern $patterns {if {[string match $pattern $name]} {set pattern} continue}]]} {
        continue
      }
      incr members
      set found [pin_edges $bterm $die]
      if {$found ne $edge} {
        lappend wrong "$name $found"
      }
    }
    if {!$members} {
      error "no ports match $patterns"
    }
    set text "$members ports on the $edge edge"
    if {[llength $wrong]} {
      set text "[llength $wrong] of $members ports elsewhere: [examples $wrong]"
    }
    list [expr {![llength $wrong]}] $text
  }
}

# Layers. Signal pins and routes stay on M1 to M7, and M8 and M9 carry the
# supply mesh alone.
proc layer_names {boxes} {
  set names {}
  foreach box $boxes {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lappend names [[$via getTopLayer] getName] [[$via getBottomLayer] getName]
    } else {
      lappend names [[$box getTechLayer] getName]
    }
  }
  return $names
}

proc route_layers {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    dict set layers [[$decoder getLayer] getName] 1
  }
  dict keys $layers
}

check signal_pin_layers "signal pins on [lindex $signal_layers 0] to [lindex $signal_layers end]" {
  set used {}
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach layer [layer_names [$bpin getBoxes]] {
        lappend used $layer
        if {$layer ni $signal_layers} {
          lappend wrong "[$bterm getName] $layer"
        }
      }
    }
  }
  if {![llength $used]} {
    error "no signal pins in the DEF"
  }
  set text "signal pins on [join [lsort -unique $used] " "]"
  if {[llength $wrong]} {
    append text ", outside the range: [examples $wrong]"
  }
  list [expr {![llength $wrong]}] $text
}

check signal_route_layers "signal routes on [lindex $signal_layers 0] to [lindex $signal_layers end]" {
  set used {}
  set wrong {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach layer [route_layers $wire] {
      dict incr used $layer
      if {$layer ni $signal_layers} {
        lappend wrong "[$net getName] $layer"
      }
    }
  }
  if {![dict size $used]} {
    error "the DEF has no routed signal nets yet"
  }
  set text "signal nets on [join [lsort [dict keys $used]] " "]"
  if {[llength $wrong]} {
    append text ", outside the range: [examples $wrong]"
  }
  list [expr {![llength $wrong]}] $text
}

check supply_mesh "supply straps on [join $supply_only_layers " and "]" {
  set layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach layer [layer_names [$swire getWires]] {
        dict set layers $layer 1
      }
    }
  }
  set missing [lmap layer $supply_only_layers {if {[dict exists $layers $layer]} continue; set layer}]
  set text "supply wires on [join [lsort [dict keys $layers]] " "]"
  list [expr {[dict size $layers] && ![llength $missing]}] $text
}

# Before routing, the layers come from the flow's settings.
check routing_setting "signal and clock layers within [lindex $signal_layers 0] to [lindex $signal_layers end]" {
  set settings 0
  set wrong {}
  foreach script [lsort [glob -nocomplain -directory $flow_dir *.tcl]] {
    set channel [open $script]
    set text [read $channel]
    close $channel
    foreach line [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text] {
      incr settings
      foreach {option value} [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {$option ni {-signal -clock}} {
          continue
        }
        foreach layer [split $value -] {
          if {$layer ni $signal_layers} {
            lappend wrong "$option $value in [file tail $script]"
          }
        }
      }
    }
  }
  if {!$settings} {
    error "no set_routing_layers in $flow_dir"
  }
  set text "$settings settings in [file tail $flow_dir]"
  if {[llength $wrong]} {
    append text ", [join [lsort -unique $wrong] ", "]"
  }
  list [expr {![llength $wrong]}] $text
}

finish
