# Global and detailed routing of the top, signals and clock on M1 to M7
source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 4

# SS for setup, FF and TT for hold
set corners {ss tt ff}
define_corners {*}$corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)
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
  read_liberty -corner $corner $::env(SLICE_VIEWS)_$tag.lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# The hold cells are allowed. Each slice and SRAM input needs 20 to 40 ps more
# at FF, which one of them gives in place of two or three buffers, and the
# margin rows under the slices' pins are short of room.
unset_dont_use {HB*xp67_ASAP7*}
source $::env(LAYOUT_SETTINGS)

set reports $::env(REPORTS)
file mkdir $reports

# M8 and M9 carry the supply mesh alone. M1 carries the rails and the cells'
# pins, so routes keep off it: a router wire on M1 widens a pin over the cell's
# own V0, which the kit's DRC deck rejects.
# Over the slices only M6 and M7 are free, and they take the outer slices'
# side ports across the inner ones, so they keep a smaller reserve.
set_routing_layers -signal M1-M7 -clock M4-M7
set_global_routing_layer_adjustment M1 1.0
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Supply shapes in the margin rows. An M5 strap that runs up to the die's
# ports or the slices' pins, which lie on M5 every 96 nm, leaves the pins
# beside it only vias from M6, which land in the slice's metal or past the die.
# Near the slices' pins the M4 and M5 shapes and the vias from M2 to M6 go, and
# beside the other ports they stop two rows short of the die's edge. The M5
# straps left between the pins join the rails to the margin's M6 straps. M5
# straps that run past the die, out to the edge of its border rails, are cut
# back to it, while the via stacks on those rails stay whole, as in the slice.
set block [block]
set die [$block getDieArea]
set keep_out {}
set reach [ord::microns_to_dbu 0.3]

# Under and over each slice only the stretches in reach of its M5 pins are
# kept clear, merged where they meet.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mre_slice"} {
    continue
  }
  set box [$inst getBBox]
  foreach edge {south north} {
    set spans {}
    foreach iterm [$inst getITerms] {
      set pin [$iterm getBBox]
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {($edge eq "south" && [$pin yMin] == [$box yMin]) || ($edge eq "north" && [$pin yMax] == [$box yMax])} {
        lappend spans [list [expr {[$pin xMin] - $reach}] [expr {[$pin xMax] + $reach}]]
      }
    }
    if {$edge eq "south"} {
      set y1 [$die yMin]
      set y2 [$box yMin]
    } else {
      set y1 [$box yMax]
      set y2 [$die yMax]
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
      } else {
        lappend merged [list $x1 $x2]
      }
    }
    foreach span $merged {
      lappend keep_out [list [lindex $span 0] $y1 [lindex $span 1] $y2]
    }
  }
}
set band [ord::microns_to_dbu 0.54]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set x1 [expr {[$box xMin] - $reach}]
      set x2 [expr {[$box xMax] + $reach}]
      if {[$box yMin] == [$die yMin]} {
        lappend keep_out [list $x1 [$die yMin] $x2 [expr {[$die yMin] + $band}]]
      } else {
        lappend keep_out [list $x1 [expr {[$die yMax] - $band}] $x2 [$die yMax]]
      }
    }
  }
}

# A via counts half a level above its bottom layer.
proc supply_level {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getRoutingLevel]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  expr {[[$via getBottomLayer] getRoutingLevel] + 0.5}
}

set removed 0
set cut 0
set stack_spare [ord::microns_to_dbu 0.1]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set level [supply_level $box]
      if {$level < 2.5 || $level > 5.5} {
        continue
      }
      set bottom [expr {max([$box yMin], [$die yMin])}]
      set top [expr {min([$box yMax], [$die yMax])}]
      set clear 1
      if {$level > 2} {
        # A stack's vias and patches differ a little in width, so below M5
        # they are judged by their centre, and a stack goes whole or stays.
        set left [$box xMin]
        set right [$box xMax]
        if {$level != 5} {
          set left [expr {([$box xMin] + [$box xMax]) / 2 - $stack_spare}]
          set right [expr {$left + 2 * $stack_spare}]
        }
        foreach area $keep_out {
          lassign $area x1 y1 x2 y2
          if {$right <= $x1 || $left >= $x2 || $top <= $y1 || $bottom >= $y2} {
            continue
          }
          set clear 0
          if {[$box isVia] || $level == 4} {
            set top $bottom
          } elseif {$y1 == [$die yMin] && $y2 < [$box yMax]} {
            set bottom [expr {max($bottom, $y2)}]
          } elseif {$y2 == [$die yMax] && $y1 > [$box yMin]} {
            set top [expr {min($top, $y1)}]
          } else {
            set top $bottom
          }
        }
      }
      if {$bottom == [$box yMin] && $top == [$box yMax]} {
        continue
      }
      if {[$box isVia] || $level < 5} {
        if {$clear} {
          continue
        }
        set top $bottom
      }
      set shape [list [$box getTechLayer] [$box xMin] $bottom [$box xMax] $top [$box getWireShapeType]]
      odb::dbSBox_destroy $box
      if {$top > $bottom} {
        odb::dbSBox_create $swire {*}$shape
        incr cut
      } else {
        incr removed
      }
    }
  }
}

# M5 pieces that the cuts left without a via on either side would float.
set vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [supply_level $box] in {4.5 5.5}} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set floating 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [supply_level $box] != 5} {
        continue
      }
      set joined 0
      foreach via $vias {
        lassign $via x1 y1 x2 y2
        if {$x2 > [$box xMin] && $x1 < [$box xMax] && $y2 > [$box yMin] && $y1 < [$box yMax]} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        odb::dbSBox_destroy $box
        incr floating
      }
    }
  }
}
puts "supply grid in the margins: $removed shapes taken out, $cut cut back, $floating left floating and removed"

# Pin access. The router would drop vias from M5 onto the 24 nm pins of the
# SRAMs, or right beside them, and each via's landing reaches into the macro's
# own supply stripes next to the pin. A blockage over the pins and one M5 track
# on either side makes it enter them on M4 from outside.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $macro_masters} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK}} {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set track [ord::microns_to_dbu 0.048]
  set region [list [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]] - $track}] \
    [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]] \
    [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] + $track}] \
    [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]]
  create_obstruction -layer M5 -region [lmap value $region {microns $value}]
}

# A global route with overflow stops the stage here.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "global route before repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# repair on the global routes, which are then updated where cells changed
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 20 -hold_margin 10
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
set summary [format "global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts $summary
set file [open $reports/global_route.txt w]
puts $file $summary
close $file
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $reports/global_route_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $reports/global_route_hold_paths.rpt
save_stage [file rootname $::env(STAGE_OUT)]_global.odb

# Detailed routing starts only from global routes that nearly meet timing: setup
# within 1% of the period, and hold met.
if {[worst_slack -max] < -12.5 || [worst_slack -min] < 0} {
  stop_on_faults "global route" [list "timing is not met closely enough to route: $summary"]
}

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -verbose 1

# The blockages only steered the router, and a supply strap crosses some.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Markers between a supply wire and a macro or slice come from the power grid,
# which the router leaves as it is. Any other is the router's own.
proc count_markers {report} {
  set signal 0
  set grid 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set others [lsearch -all -inline -not -regexp [regexp -all -inline {net:\S+} $sources] {^net:(VDD|VSS)$}]
    if {[llength $others] || ![string match *inst:* $sources]} {
      incr signal
    } else {
      incr grid
    }
  }
  close $file
  list $signal $grid
}
lassign [count_markers $reports/route_drc.rpt] signal grid
set antennas [check_antennas -report_file $reports/antenna.rpt]
set lines [list "router markers: $signal on signal wires, $grid between the supply grid and a block" \
  "antenna violations: $antennas (the technology LEF states no antenna rules)"]
puts [join $lines \n]
set file [open $reports/route.txt w]
puts $file [join $lines \n]
close $file

save_stage $::env(STAGE_OUT)

# A failed route keeps its database under another name for diagnosis.
if {$signal} {
  save_stage [file rootname $::env(STAGE_OUT)]_failed.odb
  stop_on_faults "detailed route" [list "$signal router markers on signal wires, listed in $reports/route_drc.rpt"]
}
