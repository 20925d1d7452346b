# Floorplan and scan check of the placed slice

set root [file normalize [file join [file dirname [info script]] ..]]

proc path_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set def_file [path_setting FLOORPLAN_DEF $root/build/mre_slice/detail_place.def]
set targets_file [path_setting FLOORPLAN_TARGETS $root/scripts/floorplan_targets.tcl]
set flow_dir [path_setting FLOW_SCRIPTS $root/flow/slice]
if {[info exists ::env(FLOW_HOME)]} {
  set platform [path_setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
} else {
  set platform [path_setting PLATFORM_DIR ""]
}

# Results
set passed 0
set failed 0

proc report {ok name text} {
  if {$ok} {
    puts "PASS $name $text"
    incr ::passed
  } else {
    puts "FAIL $name $text"
    incr ::failed
  }
}

# The body ends with, or returns, a list of a verdict and a line of text. An error
# in the body means the item could not be measured, which fails it.
proc check {name body} {
  set code [catch {uplevel 1 $body} result]
  if {$code == 1} {
    report 0 $name "not measured: [lindex [split $result \n] 0]"
  } elseif {$code == 0 || $code == 2} {
    report [lindex $result 0] $name [lindex $result 1]
  } else {
    report 0 $name "not measured: unexpected return code $code"
  }
}

# A target list that names the items below. Without it they fail as one item.
proc target_list {name item} {
  if {![info exists ::target::$name]} {
    report 0 $item "not measured: no target '$name'"
    return {}
  }
  return [set ::target::$name]
}

proc um {dbu} {
  format %.3f [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc block {} {
  if {![info exists ::design_read]} {
    error "no design was read"
  }
  [[ord::get_db] getChip] getBlock
}

proc def_orientation {orient} {
  dict get {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE} $orient
}

proc box_text {box} {
  format "(%s %s) (%s %s)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc count {number noun} {
  if {$number == 1} {
    return "1 $noun"
  }
  return "$number ${noun}s"
}

proc examples {items} {
  set text [join [lrange $items 0 2] ", "]
  if {[llength $items] > 3} {
    append text ", ..."
  }
  return $text
}

# Inputs
check targets {
  if {![file readable $targets_file]} {
    error "no targets file $targets_file"
  }
  namespace eval target [list source $targets_file]
  list 1 $targets_file
}

check design_read {
  if {$platform eq ""} {
    error "neither PLATFORM_DIR nor FLOW_HOME is set"
  }
  set lefs [glob -nocomplain $platform/lef/asap7_tech_1x_*.lef]
  foreach vt {L R SL} {
    lappend lefs {*}[glob -nocomplain $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
  }
  if {[llength $lefs] != 4} {
    error "expected the tech LEF and three cell LEFs in $platform/lef, found [llength $lefs]"
  }
  foreach master [lsort -unique [lmap {key spec} $target::macros {dict get $spec master}]] {
    lappend lefs $platform/lef/$master.lef
  }
  foreach lef $lefs {
    if {![file readable $lef]} {
      error "no LEF $lef"
    }
    read_lef $lef
  }
  if {![file readable $def_file]} {
    error "no DEF $def_file"
  }
  read_def $def_file
  set design_read 1
  set name [[block] getName]
  if {$name ne $target::design} {
    error "the DEF holds $name, not $target::design"
  }
  list 1 "$def_file ([llength [[block] getInsts]] instances, [llength [[block] getBTerms]] ports)"
}

# Utilisation at the start. Cells that placement added for repair and port
# buffering are left out, and flops not yet swapped count at the area of their
# scan twins, so that a placed DEF and a floorplan DEF give the same figure.
set placer_names {^(input|output|rebuffer|load_slew|wire|max_cap|max_length|fanout|split|hold|clone)\d+$}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

check utilisation {
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set added 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set taps [expr {$taps + [master_area $master]}]
    } elseif {[regexp $placer_names [$inst getName]]} {
      incr added
    } else {
      if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
          error "no scan twin of [$master getName]"
        }
        set master $twin
      }
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set measured [expr {100 * ($cells + $taps + $macros) / $core_area}]
  set ok [expr {abs($measured - $target::utilisation_percent) <= $target::utilisation_tolerance}]
  list $ok [format "%.1f%% (cells %.1f, taps %.1f, macros %.1f over a core of %.1f um2, %d placement buffers left out), target %.1f +- %.1f" \
    $measured $cells $taps $macros $core_area $added $target::utilisation_percent $target::utilisation_tolerance]
}

# Outline
check die_height {
  set height [um [[[block] getDieArea] dy]]
  set ok [expr {abs($height - $target::die_height) <= $target::die_height_tolerance}]
  list $ok "$height um, target $target::die_height +- $target::die_height_tolerance um"
}

check core_aspect {
  set core [[block] getCoreArea]
  set aspect [expr {double([$core dy]) / [$core dx]}]
  set error_percent [expr {100 * abs($aspect / $target::core_aspect - 1)}]
  set ok [expr {$error_percent <= $target::core_aspect_tolerance_percent}]
  list $ok [format "height over width %.3f (core %s x %s um), target %.2f +- %.0f%%" \
    $aspect [um [$core dx]] [um [$core dy]] $target::core_aspect $target::core_aspect_tolerance_percent]
}

check macros_in_core {
  set core [[block] getCoreArea]
  set outside {}
  set count 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside "[$inst getName] at [box_text $box]"
    }
  }
  if {$count == 0} {
    error "no macros in the design"
  }
  if {[llength $outside]} {
    return [list 0 "[llength $outside] of [count $count macro] outside the core [box_text $core]: [examples $outside]"]
  }
  list 1 "all [count $count macro] inside the core [box_text $core]"
}

# Macro placement and orientation
proc find_macro {key} {
  set spec [dict get $target::macros $key]
  set master [dict get $spec master]
  set bank [dict get $spec bank]
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {$bank ne ""} {
      if {![regexp $target::bank_name_pattern [$inst getName] -> index] || $index != $bank} {
        continue
      }
    }
    lappend found $inst
  }
  if {[llength $found] != 1} {
    error "expected one $master[expr {$bank eq "" ? "" : " of bank $bank"}], found [llength $found]"
  }
  return [lindex $found 0]
}

proc edge_gap {inst side} {
  set box [$inst getBBox]
  set core [[block] getCoreArea]
  switch $side {
    west {expr {[$box xMin] - [$core xMin]}}
    east {expr {[$core xMax] - [$box xMax]}}
    south {expr {[$box yMin] - [$core yMin]}}
    north {expr {[$core yMax] - [$box yMax]}}
  }
}

foreach {key spec} [target_list macros macro_placement] {
  check macro_$key {
    set inst [find_macro $key]
    set orient [$inst getOrient]
    set wanted [dict get $spec orientation]
    set ok [expr {$orient eq $wanted}]
    set gaps {}
    foreach side [dict get $spec sides] {
      set gap [um [edge_gap $inst $side]]
      if {$gap < 0 || $gap > $target::macro_edge_gap} {
        set ok 0
      }
      lappend gaps "$side gap $gap um"
    }
    list $ok "[$inst getName] $orient (DEF [def_orientation $orient]), [join $gaps ", "]; target $wanted (DEF [def_orientation $wanted]), [join [dict get $spec sides] " and "] edge within $target::macro_edge_gap um"
  }
}

# Keep-outs. The width is the floorplan script's own setting, read strictly: one
# plain numeric assignment, or the item fails.
proc flow_setting {file name} {
  if {![file readable $file]} {
    error "no flow script $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values [regexp -all -line -inline "^\\s*set\\s+$name\\s+(\\S+)\\s*$" $text]
  if {[llength $values] != 2} {
    error "expected one 'set $name' in $file, found [expr {[llength $values] / 2}]"
  }
  set value [lindex $values 1]
  if {![string is double -strict $value] || $value <= 0} {
    error "'set $name $value' in $file is not a positive number"
  }
  return $value
}

# The pin edge is the macro edge that every signal pin touches.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set reach [dict create west 0 east 0 south 0 north 0]
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set pin [$iterm getBBox]
    dict set reach west [expr {max([dict get $reach west], [$pin xMin] - [$box xMin])}]
    dict set reach east [expr {max([dict get $reach east], [$box xMax] - [$pin xMax])}]
    dict set reach south [expr {max([dict get $reach south], [$pin yMin] - [$box yMin])}]
    dict set reach north [expr {max([dict get $reach north], [$box yMax] - [$pin yMax])}]
  }
  if {$pins == 0} {
    error "[$inst getName] has no signal pins"
  }
  foreach side {west east south north} {
    if {[dict get $reach $side] == 0} {
      return $side
    }
  }
  error "the signal pins of [$inst getName] lie on no single edge"
}

foreach {key spec} [target_list macros keepouts] {
  check keepout_$key {
    lassign $target::keepout_setting script name
    set width [flow_setting $flow_dir/$script $name]
    set inst [find_macro $key]
    set edge [pin_edge $inst]
    set box [$inst getBBox]
    set depth [expr {round($width * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    switch $edge {
      west {set region [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]}
      east {set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]}
      south {set region [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]}
      north {set region [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]}
    }
    lassign $region left bottom right top
    set region_text [format "(%s %s) (%s %s)" [um $left] [um $bottom] [um $right] [um $top]]
    set core [[block] getCoreArea]
    if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
      return [list 0 "pins of [$inst getName] face the $edge core boundary, keep-out $region_text leaves the core"]
    }
    set intruders {}
    foreach cell [[block] getInsts] {
      if {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $right && [$cell_box xMax] > $left && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
        lappend intruders [$cell getName]
      }
    }
    if {[llength $intruders]} {
      return [list 0 "[count [llength $intruders] cell] in the $width um keep-out $region_text in front of the $edge pin edge: [examples $intruders]; target none"]
    }
    list 1 "no cells in the $width um keep-out $region_text in front of the $edge pin edge; target none ($name in $script)"
  }
}

# Pin sides and layers
proc pin_place {bterm} {
  set die [[block] getDieArea]
  set edges {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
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
    return {unplaced none}
  }
  list [join [lsort -unique $edges] +] [join [lsort -unique $layers] +]
}

proc signal_ports {} {
  set ports {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc group_ports {patterns} {
  set members {}
  foreach bterm [signal_ports] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend members $bterm
        break
      }
    }
  }
  return $members
}

foreach {group spec} [target_list pin_groups pin_groups] {
  check pins_$group {
    set patterns [dict get $spec ports]
    set edge [dict get $spec edge]
    set layer [dict get $spec layer]
    set members [group_ports $patterns]
    if {![llength $members]} {
      error "no ports match $patterns"
    }
    set wrong {}
    foreach bterm $members {
      lassign [pin_place $bterm] pin_edge pin_layer
      if {$pin_edge ne $edge || $pin_layer ne $layer} {
        lappend wrong "[$bterm getName] on $pin_edge $pin_layer"
      }
    }
    set target_text "target $edge edge on $layer"
    if {[llength $wrong]} {
      return [list 0 "[llength $wrong] of [llength $members] ports ([join $patterns " "]) misplaced: [examples $wrong]; $target_text"]
    }
    list 1 "[llength $members] ports ([join $patterns " "]) on the $edge edge on $layer; $target_text"
  }
}

check pins_grouped {
  set patterns [concat {*}[lmap {group spec} $target::pin_groups {dict get $spec ports}]]
  set grouped [group_ports $patterns]
  set loose {}
  foreach bterm [signal_ports] {
    if {$bterm ni $grouped} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    return [list 0 "[count [llength $loose] signal port] in no pin group: [examples $loose]; target none"]
  }
  list 1 "all [llength $grouped] signal ports in a pin group; target all"
}

check side_band {
  set bank [find_macro $target::side_band_above]
  set floor [[$bank getBBox] yMax]
  set below {}
  set members [group_ports [dict get $target::pin_groups $target::side_group ports]]
  set lowest {}
  foreach bterm $members {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {$lowest eq "" || [$box yMin] < $lowest} {
          set lowest [$box yMin]
        }
        if {[$box yMin] < $floor} {
          lappend below [$bterm getName]
        }
      }
    }
  }
  if {$lowest eq ""} {
    error "no placed $target::side_group ports"
  }
  set text "lowest $target::side_group pin at y [um $lowest] um; target above $target::side_band_above at y [um $floor] um"
  if {[llength $below]} {
    return [list 0 "[count [llength [lsort -unique $below]] port] below the band: [examples [lsort -unique $below]]; $text"]
  }
  list 1 $text
}

# Routing layers, from the flow scripts' own settings. Every set_routing_layers
# must parse fully, and a signal range other than the target fails.
proc layer_number {layer} {
  if {![regexp {^M(\d+)$} $layer -> number]} {
    error "layer '$layer' is not a metal layer"
  }
  return $number
}

check routing_layers {
  set scripts [lsort [glob -nocomplain $flow_dir/*.tcl]]
  if {![llength $scripts]} {
    error "no flow scripts in $flow_dir"
  }
  set bottom [layer_number $target::routing_bottom]
  set top [layer_number $target::routing_top]
  set wanted "$target::routing_bottom-$target::routing_top"
  set settings 0
  set wrong {}
  foreach script $scripts {
    set channel [open $script]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set line_number 0
    foreach line [split $text \n] {
      incr line_number
      set where "[file tail $script] line $line_number"
      if {[regexp {^\s*#} $line]} {
        continue
      }
      if {[regexp {^\s*set_routing_layers\s} $line]} {
        if {[catch {llength $line} words] || $words % 2 != 1} {
          error "cannot parse '[string trim $line]' ($where)"
        }
        set options [dict create]
        foreach {option value} [lrange $line 1 end] {
          if {$option ni {-signal -clock} || ![regexp {^(M\d+)-(M\d+)$} $value -> low high]} {
            error "cannot parse '[string trim $line]' ($where)"
          }
          dict set options $option [list $low $high]
        }
        if {![dict exists $options -signal]} {
          error "no -signal range in '[string trim $line]' ($where)"
        }
        incr settings
        if {[join [dict get $options -signal] -] ne $wanted} {
          lappend wrong "signal [join [dict get $options -signal] -] ($where)"
        }
        if {[dict exists $options -clock]} {
          lassign [dict get $options -clock] low high
          if {[layer_number $low] < $bottom || [layer_number $high] > $top} {
            lappend wrong "clock $low-$high ($where)"
          }
        }
      }
      foreach {match option value} [regexp -all -inline {(-(?:top|bottom|max|min)_routing_layer)\s+(\S+)} $line] {
        incr settings
        set number [layer_number $value]
        if {$number < $bottom || $number > $top} {
          lappend wrong "$option $value ($where)"
        }
      }
    }
  }
  if {$settings == 0} {
    error "no routing layer setting in $flow_dir"
  }
  if {[llength $wrong]} {
    return [list 0 "[join $wrong ", "]; target signal $wanted"]
  }
  list 1 "$settings settings in [file tail $flow_dir], all signal $wanted; target signal $wanted"
}

check supply_layers {
  set bottom [layer_number $target::routing_bottom]
  set top [layer_number $target::routing_top]
  set used {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend used [[$via getTopLayer] getName] [[$via getBottomLayer] getName]
        } else {
          lappend used [[$box getTechLayer] getName]
        }
      }
    }
  }
  if {![llength $used]} {
    error "no supply wires in the DEF"
  }
  set used [lsort -unique -command {apply {{a b} {expr {[layer_number $a] - [layer_number $b]}}}} $used]
  set ok [expr {[layer_number [lindex $used 0]] >= $bottom && [layer_number [lindex $used end]] <= $top}]
  list $ok "supply wires on [join $used " "]; target $target::routing_bottom to $target::routing_top"
}

# Scan
proc is_repeater {master} {
  regexp {^(BUF|HB|INV)} [$master getName]
}

proc is_flop {master} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match $target::scan_flop_pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Scan flop SI pins and scan outputs reached from a net through buffers and
# inverters. Other output ports are functional loads of the flop.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match $target::scan_flop_pattern [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
  }
  return $found
}

check scan_flops {
  set flops 0
  set plain {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
      continue
    }
    incr flops
    if {![string match $target::scan_flop_pattern [$master getName]]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  if {$flops == 0} {
    error "no flops in the design"
  }
  if {[llength $plain]} {
    return [list 0 "[llength $plain] of [count $flops flop] not scan flops: [examples $plain]; target all $target::scan_flop_pattern"]
  }
  list 1 "all $flops flops are $target::scan_flop_pattern; target all"
}

check scan_ports {
  set found {}
  foreach bterm [signal_ports] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind index]} {
      dict lappend found $kind $index
    }
  }
  set expected {}
  for {set index 0} {$index < $target::chain_count} {incr index} {
    lappend expected $index
  }
  set ok 1
  set text {}
  foreach kind {in out} {
    set indices [expr {[dict exists $found $kind] ? [lsort -integer [dict get $found $kind]] : {}}]
    if {$indices ne $expected} {
      set ok 0
    }
    lappend text "[llength $indices] scan_$kind"
  }
  list $ok "[join $text ", "]; target $target::chain_count of each, numbered from 0"
}

set chain_of [dict create]
set chain_lengths [dict create]
set chains [target_list chain_count scan_chains]
if {![string is integer -strict $chains]} {
  set chains 0
}
for {set chain 0} {$chain < $chains} {incr chain} {
  check scan_chain_$chain {
    set start "scan_in\[$chain\]"
    set finish "scan_out\[$chain\]"
    set bterm [[block] findBTerm $start]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no connected port $start"
    }
    set net [$bterm getNet]
    set length 0
    set last $start
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] == 0} {
        return [list 0 "ends after [count $length flop] at $last; target $start to $finish"]
      }
      if {[llength $loads] > 1} {
        return [list 0 "branches to [count [llength $loads] scan load] after $last; target one chain $start to $finish"]
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] ne $finish} {
          return [list 0 "reaches [$object getName] after [count $length flop]; target $start to $finish"]
        }
        break
      }
      if {[dict exists $chain_of $object]} {
        return [list 0 "reaches [$object getName] again, already on chain [dict get $chain_of $object]; target $start to $finish"]
      }
      dict set chain_of $object $chain
      incr length
      set last [$object getName]
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        return [list 0 "ends at the open QN of $last after [count $length flop]; target $start to $finish"]
      }
    }
    dict set chain_lengths $chain $length
    list 1 "$start to $finish through $length scan flops; target one chain"
  }
}

check scan_coverage {
  set flops [scan_flops]
  if {![llength $flops]} {
    error "no scan flops in the design"
  }
  set loose {}
  foreach inst $flops {
    if {![dict exists $chain_of $inst]} {
      lappend loose [$inst getName]
    }
  }
  set text "[dict size $chain_of] of [llength $flops] scan flops on a chain"
  if {[llength $loose]} {
    return [list 0 "$text, not on any: [examples $loose]; target every scan flop on exactly one chain"]
  }
  list 1 "$text; target every scan flop on exactly one chain"
}

check scan_balance {
  if {[dict size $chain_lengths] != $target::chain_count} {
    error "[count [expr {$target::chain_count - [dict size $chain_lengths]}] chain] incomplete"
  }
  set lengths [dict values $chain_lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0} {
    return [list 0 "a chain holds no flops; target lengths within $target::chain_spread_percent%"]
  }
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  set ok [expr {$spread <= $target::chain_spread_percent}]
  list $ok [format "lengths %d to %d, longest %.1f%% over shortest; target within %.0f%%" \
    $shortest $longest $spread $target::chain_spread_percent]
}

# Scan enable: every SE pin is driven from the port through buffers, or through
# inverters in pairs.
set enable_source [dict create]
proc enable_fault {net} {
  if {[dict exists $::enable_source $net]} {
    return [dict get $::enable_source $net]
  }
  set start $net
  set inverted 0
  set fault ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [list cell [$iterm getInst]]
      }
    }
    if {[llength $drivers] != 1} {
      set fault "net [$net getName] has [llength $drivers] drivers"
      break
    }
    lassign [lindex $drivers 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne $target::scan_enable_port} {
        set fault "driven from port [$object getName]"
      } elseif {$inverted} {
        set fault "driven from an inverted $target::scan_enable_port"
      }
      break
    }
    set master [$object getMaster]
    if {![is_repeater $master]} {
      set fault "driven by [$object getName] ([$master getName])"
      break
    }
    if {[string match INV* [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$object findITerm A] getNet]
    if {$net eq "NULL"} {
      set fault "[$object getName] has an open input"
      break
    }
  }
  if {$depth == 64} {
    set fault "no port within 64 buffers"
  }
  dict set ::enable_source $start $fault
  return $fault
}

check scan_enable {
  set pins 0
  set gates 0
  set wrong {}
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match $target::scan_flop_pattern $name]} {
      incr pins
    } elseif {[string match $target::clock_gate_pattern $name]} {
      incr gates
    } else {
      continue
    }
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend wrong "[$inst getName]/SE open"
      continue
    }
    set fault [enable_fault [$iterm getNet]]
    if {$fault ne ""} {
      lappend wrong "[$inst getName]/SE $fault"
    }
  }
  set text "SE of $pins scan flops and $gates clock gates"
  if {[llength $wrong]} {
    return [list 0 "[count [llength $wrong] pin] not driven from $target::scan_enable_port: [examples $wrong]; target all of $text"]
  }
  list 1 "$text driven from $target::scan_enable_port through buffers; target all"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
