# Floorplan and scan check of the placed slice

set flow_dir [expr {[info exists env(FLOW_SCRIPTS)] ? $env(FLOW_SCRIPTS) : "[file dirname [info script]]/../flow/slice"}]

# Targets
set utilization 52.0
set utilization_tolerance 1.0
set macro_step 2.16
set macros {
  bank0 {fakeram_256x128 *bank?0?* MY west}
  bank1 {fakeram_256x128 *bank?1?* R0 east}
  queue {fakeregfile_128x64 * MY {west south}}
}
set pin_groups {
  crossbar {{desc_* credit_*} south M5}
  copy {copy_* north M5}
  side {{tok_* cfg_* tbl_* rel_*} east M4 bank1}
  test {{clk rst_n scan_*} south M5}
}
set routing_layers {M1 M2 M3 M4 M5}
set chains 8

# Each body ends with what it measured and adds what it finds wrong to faults.
# An error in the body means the item could not be measured, which fails it.
set passed 0
set failed 0
proc check {name target body} {
  set ::faults {}
  if {[catch {uplevel 1 $body} text]} {
    set text "not measured: [lindex [split $text \n] 0]"
    lappend ::faults error
  } elseif {[llength $::faults]} {
    append text ", [llength $::faults] wrong: [join [lrange $::faults 0 2] ", "][expr {[llength $::faults] > 3 ? ", ..." : ""}]"
  }
  set ok [expr {![llength $::faults]}]
  incr ::[expr {$ok ? "passed" : "failed"}]
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name $text; target $target"
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc contents {path} {
  set channel [open $path]
  try {read $channel} finally {close $channel}
}

# A plain numeric setting of the floorplan script
proc flow_setting {name} {
  set values [regexp -all -line -inline "^\\s*set\\s+$name\\s+(\\S+)\\s*$" [contents $::flow_dir/floorplan.tcl]]
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 1]]} {
    error "no single numeric 'set $name' in the floorplan script"
  }
  lindex $values 1
}

proc um {length} {
  format %.3f [expr {$length / double($::dbu)}]
}

proc macro {key} {
  lassign [dict get $::macros $key] master pattern
  set cells [get_cells -quiet $pattern -filter "ref_name == $master"]
  if {[llength $cells] != 1} {error "[llength $cells] instances of $master match $pattern"}
  sta::sta_to_db_inst $cells
}

check design_read "the placed mre_slice" {
  set platform $env(PLATFORM_DIR)
  if {![file readable $env(FLOORPLAN_DEF)]} {error "no DEF $env(FLOORPLAN_DEF)"}
  set macro_lefs [lsort -unique [lmap spec [dict values $macros] {string cat $platform/lef/ [lindex $spec 0] .lef}]]
  foreach lef [concat [glob $platform/lef/asap7_tech_1x_*.lef] [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef] $macro_lefs] {
    read_lef $lef
  }
  read_def $env(FLOORPLAN_DEF)
  if {[[ord::get_db_block] getName] ne "mre_slice"} {error "the DEF holds [[ord::get_db_block] getName]"}
  set block [ord::get_db_block]
  set measured "$env(FLOORPLAN_DEF), [llength [$block getInsts]] instances"
}
if {![info exists block]} {finish}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Cells that the flow adds for repair, port buffering, the clock tree and fill
# are left out, so that the figure is the floorplan's own on the placed and on
# the routed slice.
check utilization "$utilization +- $utilization_tolerance% with cells, taps and macros, and so set in the floorplan" {
  set area 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^(input|output|rebuffer|load_slew|wire|max_cap|max_length|fanout|split|hold|clone)\d+$} [$inst getName]]
        && ![regexp {^(clkbuf|clkload)_} [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
  }
  set measured [expr {100 * $area / [$core dx] / double([$core dy])}]
  set setting [expr {100 * [flow_setting utilisation]}]
  if {abs($measured - $utilization) > $utilization_tolerance} {lappend faults "measured"}
  if {abs($setting - $utilization) > 0.01} {lappend faults "floorplan setting"}
  set measured [format "%.1f%% of the core, floorplan setting %s%%" $measured $setting]
}

# Macros, and keep-outs as deep as the floorplan's pin_halo in front of their
# pin edge. The macros have their signal pins on their west edge in R0.
dict for {key spec} $macros {
  lassign $spec master pattern orientation sides
  check macro_$key "$orientation within $macro_step um of the core's [join $sides " and "] edge" {
    set inst [macro $key]
    set box [$inst getBBox]
    set gaps [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
    if {[$inst getOrient] ne $orientation} {lappend faults "orientation"}
    foreach side $sides {
      set gap [um [dict get $gaps $side]]
      if {$gap < 0 || $gap > $macro_step} {lappend faults "$side gap $gap um"}
    }
    set measured "[$inst getName] [$inst getOrient]"
  }

  check keepout_$key "no cell within the floorplan's pin_halo of the pin edge" {
    set depth [expr {round([flow_setting pin_halo] * $dbu)}]
    set inst [macro $key]
    set box [$inst getBBox]
    set edge [dict get {R0 west MY east} [$inst getOrient]]
    set left [expr {$edge eq "east" ? [$box xMax] : [$box xMin] - $depth}]
    set right [expr {$left + $depth}]
    if {$left < [$core xMin] || $right > [$core xMax]} {lappend faults "outside the core"}
    foreach other [$block getInsts] {
      set cell [$other getBBox]
      if {![[$other getMaster] isBlock] && [$cell xMin] < $right && [$cell xMax] > $left
          && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
        lappend faults [$other getName]
      }
    }
    set measured "[um $depth] um from x [um $left] to [um $right], $edge of the macro"
  }
}

# Pin sides and layers
set grouped 0
dict for {group spec} $pin_groups {
  lassign $spec patterns edge layer above
  check pins_$group "$patterns on the $edge edge on $layer[expr {$above eq "" ? "" : ", above $above"}]" {
    set floor [expr {$above eq "" ? [$die yMin] : [[[macro $above] getBBox] yMax]}]
    set ports [get_ports $patterns]
    incr grouped [llength $ports]
    foreach port $ports {
      foreach box [concat {*}[lmap bpin [[sta::sta_to_db_port $port] getBPins] {$bpin getBoxes}]] {
        set place [expr {[$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" :
          [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
        lappend place [[$box getTechLayer] getName]
        if {$place ne [list $edge $layer] || [$box yMin] < $floor} {
          lappend faults "[get_full_name $port] on $place at y [um [$box yMin]]"
        }
      }
    }
    set measured "[llength $ports] ports"
  }
}

check pins_grouped "every signal port in exactly one group" {
  set signal [llength [get_ports -filter "direction == input || direction == output"]]
  if {$grouped != $signal} {lappend faults "port count"}
  set measured "$grouped ports in groups, $signal signal ports"
}

# Routing layers: every setting in the flow scripts, and the supply wires
check routing_layers "signals on [lindex $routing_layers 0]-[lindex $routing_layers end], clocks and supply within it" {
  set layers {}
  set settings 0
  foreach script [glob $flow_dir/*.tcl] {
    set text [contents $script]
    foreach line [regexp -all -line -inline {^\s*set_routing_layers\s.*$} $text] {
      incr settings
      if {![regexp "^\\s*set_routing_layers -signal [lindex $routing_layers 0]-[lindex $routing_layers end]( -clock M\\d+-M\\d+)?\\s*$" $line]} {
        lappend faults "[file tail $script]: [string trim $line]"
      }
    }
    foreach {- low high} [regexp -all -inline -- {-clock (M\d+)-(M\d+)} $text] {lappend layers $low $high}
    foreach {- layer} [regexp -all -inline {_routing_layer\s+(\S+)} $text] {lappend layers $layer}
  }
  if {!$settings} {lappend faults "no set_routing_layers"}
  foreach swire [concat {*}[lmap net [$block getNets] {$net getSWires}]] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {lappend layers [[$box getTechLayer] getName]}
    }
  }
  foreach layer [lsort -unique $layers] {
    if {$layer ni $routing_layers} {lappend faults "layer $layer"}
  }
  set measured "$settings set_routing_layers, layers [lsort -unique $layers]"
}

# Cells whose PIN a net reaches through buffers and inverters, and output
# ports that match PORTS, each with its inversions on the way modulo 2
proc reach {net pin ports {inverted 0}} {
  set found {}
  if {$net eq "NULL"} {return {}}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq $pin} {
      lappend found $inst $inverted
    } elseif {[regexp {^(BUF|HB|INV)} $cell] && [$iterm isInputSignal]} {
      lappend found {*}[reach [[$inst findITerm Y] getNet] $pin $ports [expr {$inverted ^ [string match INV* $cell]}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match $ports [$bterm getName]]} {lappend found [$bterm getName] $inverted}
  }
  return $found
}

set chain_of [dict create]
check scan_chains "$chains chains, each from scan_in\[i\] to scan_out\[i\]" {
  if {[llength [get_ports scan_in*]] != $chains} {lappend faults "[llength [get_ports scan_in*]] scan inputs"}
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {[llength [set loads [dict keys [reach $net SI scan_out*]]]] == 1 && [string match *dbInst $loads]
           && ![dict exists $chain_of $loads]} {
      dict set chain_of $loads $chain
      incr length
      set net [[$loads findITerm QN] getNet]
    }
    if {[llength $loads] != 1 || [lindex $loads 0] ne "scan_out\[$chain\]"} {
      set names [lmap load $loads {expr {[string match *dbInst $load] ? [$load getName] : $load}}]
      lappend faults "chain $chain reaches [expr {[llength $names] ? [join $names ", "] : "nothing"}] after $length flops"
    }
    lappend lengths $length
  }
  set measured "lengths [join $lengths " "]"
}

# Spare flops (spare_*) are on no chain and have SE tied low, so the scan rules
# leave them out while their output drives nothing. A spare that a metal fix
# takes into use counts like any other flop.
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {return 0}
  set output [$inst findITerm QN]
  expr {$output ne "NULL" && [$output getNet] eq "NULL"}
}

check scan_coverage "every flop but the unused spares a scan flop on exactly one chain" {
  set flops [get_cells -filter "ref_name =~ *DFF* || ref_name =~ SDF* || ref_name =~ DHL* || ref_name =~ DLL*"]
  set spares 0
  foreach flop $flops {
    set inst [sta::sta_to_db_inst $flop]
    if {[unused_spare $inst]} {
      incr spares
    } elseif {![dict exists $chain_of $inst]} {
      lappend faults "[get_full_name $flop] ([get_property $flop ref_name])"
    }
  }
  set measured "[dict size $chain_of] of [expr {[llength $flops] - $spares}] flops on a chain, $spares unused spare flops left out"
}

check scan_enable "SE of every scan flop but the unused spares and of every clock gate from scan_en, through buffers or inverter pairs" {
  set enabled [reach [[$block findBTerm scan_en] getNet] SE {}]
  set cells [get_cells -filter "ref_name =~ SDFH* || ref_name =~ ICG*"]
  set spares 0
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[unused_spare $inst]} {
      incr spares
    } elseif {![dict exists $enabled $inst] || [dict get $enabled $inst]} {
      lappend faults "[get_full_name $cell]/SE"
    }
  }
  set measured "[expr {[llength $cells] - $spares}] SE pins, $spares of unused spares left out"
}

finish
