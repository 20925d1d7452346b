# Top power grid, M1 to M9, and the bumps
source flow/common/kit.tcl
source flow/top/bumps.tcl
set_thread_count 4

read_liberty $::env(SLICE_LIB)
open_stage $::env(STAGE_IN)

# supplies of every cell, macro and slice
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps as in the slice
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# slices' middle row
set block [block]
set slice_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mre_slice"} {
    set box [$inst getBBox]
    lappend slice_rows [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set middle [lindex $slice_rows 0]
if {[llength [lsort -unique -real $slice_rows]] != 1} {
  error "the slices' middle rows differ: $slice_rows"
}

# M6 pairs on the middle row
# Sign-off draws each slice's whole current from its 0.12 um M5 pins at the
# middle row, so both nets need vias within a few tenths of a micron of it. One
# pair of straps 0.1 um apart is centred on that row, and a second pair in the
# other order stands 0.2 um outside it, because pdngen drops it at 0.1 um.
set m6_width 0.288
set m6_spacing 0.1
set m6_pitch 10.8
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [expr {fmod($middle - ($m6_width + $m6_spacing) / 2, $m6_pitch)}]
set outer_gap 0.2
set outer_spacing [expr {2 * $m6_width + $m6_spacing + 2 * $outer_gap}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $outer_spacing -pitch 1000.0 \
  -offset [expr {$middle - ($outer_spacing + $m6_width) / 2}] -starts_with GROUND

# M6 pairs in the margin rows, M7 straps
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.504 -pitch 162.0 -offset 0.6
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7

# M8 and M9 mesh
# Every bump of either rail lands on a strap of its own net. The M8 pairs are
# centred on the middle row too, 1.2 um apart, because the deck wants 1 um
# between long M8 edges.
set mesh_pitch 10.0
set mesh_width 1.6
set mesh_spacing 1.2
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {fmod($middle - ($mesh_width + $mesh_spacing) / 2, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 2.0

# vias
# pdngen packs the cuts of V6 to V8 closer than the deck allows, so those
# arrays get a cut pitch of their own.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices' M5 pins and memories' M4 pins
define_pdn_grid -name slices -macro -cells mre_slice -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers {M5 M6}
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo 0
add_pdn_connect -grid memories -layers {M4 M5}

pdngen -dont_add_pins

# keep-outs at the M5 signal pins
# The slices' pins and the die's ports lie on M5 every 96 nm, and a supply strap
# beside them leaves them only vias from M6, which land in the slice's metal or
# past the die. The margin rows therefore get no supply shapes from V2 to V5
# within 0.3 um of a slice pin, or in the two rows at the die's edge by a port.
set die [$block getDieArea]
set reach [ord::microns_to_dbu 0.3]
set keep_out {}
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

# supply shapes out of the keep-outs
# Vias and M3 and M4 patches go whole, judged by the centre of their stack,
# whose parts differ a little in width. M5 straps are cut back to the keep-out,
# and to the die where they run past it onto the border rails.
set removed 0
set cut 0
set stack_spare [ord::microns_to_dbu 0.1]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set level [expr {[[$via getBottomLayer] getRoutingLevel] + 0.5}]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level < 2.5 || $level > 5.5} {
        continue
      }
      set strap [expr {$level == 5}]
      if {$strap} {
        set left [$box xMin]
        set right [$box xMax]
      } else {
        set left [expr {([$box xMin] + [$box xMax]) / 2 - $stack_spare}]
        set right [expr {$left + 2 * $stack_spare}]
      }
      set bottom [expr {max([$box yMin], [$die yMin])}]
      set top [expr {min([$box yMax], [$die yMax])}]
      set hit 0
      foreach area $keep_out {
        lassign $area x1 y1 x2 y2
        if {$right <= $x1 || $left >= $x2 || $top <= $y1 || $bottom >= $y2} {
          continue
        }
        set hit 1
        if {!$strap} {
          break
        } elseif {$y1 == [$die yMin] && $y2 < [$box yMax]} {
          set bottom [expr {max($bottom, $y2)}]
        } elseif {$y2 == [$die yMax] && $y1 > [$box yMin]} {
          set top [expr {min($top, $y1)}]
        } else {
          set top $bottom
        }
      }
      if {!$strap && !$hit} {
        continue
      }
      if {$strap && $bottom == [$box yMin] && $top == [$box yMax]} {
        continue
      }
      if {!$strap} {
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

# M5 pieces that the cuts leave without a via above or below would float.
proc via_level {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  expr {[[$via getBottomLayer] getRoutingLevel] + 0.5}
}
set floating 0
foreach net_name {VDD VSS} {
  set vias {}
  set pieces {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[via_level $box] in {4.5 5.5}} {
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[[$box getTechLayer] getRoutingLevel] == 5} {
        lappend pieces $box
      }
    }
  }
  foreach box $pieces {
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
puts "supply shapes at the M5 signal pins: $removed taken out, $cut cut back, $floating left floating and removed"

# Bumps, each the net's pin on the M9 strap under its 16 um pad
set bump_pitch 50.0
set pad 16.0
set top_layer [[ord::get_db_tech] findLayer M9]
set sites [bump_sites $bump_pitch $pad]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
}
set bump_lines {}
foreach site $sites {
  lassign $site net_name left right y
  set pin [odb::dbBPin_create [$block findBTerm $net_name]]
  odb::dbBox_create $pin $top_layer $left [expr {$y - [ord::microns_to_dbu [expr {$pad / 2}]]}] \
    $right [expr {$y + [ord::microns_to_dbu [expr {$pad / 2}]]}]
  $pin setPlacementStatus FIRM
  lappend bump_lines [format "%s %.3f %.3f" $net_name [microns [expr {($left + $right) / 2}]] [microns $y]]
}

# Feed points for static IR analysis
set sources {}
foreach net_name {VDD VSS} {
  set points {}
  foreach point [feed_points $sites $pad] {
    lassign $point net x y
    if {$net eq $net_name} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  lappend sources "sources.$net_name = \[[join $points {, }]\]"
}
file mkdir $::env(REPORTS)
set file [open $::env(REPORTS)/bumps.txt w]
puts $file [join $bump_lines \n]
close $file
set file [open $::env(REPORTS)/power_sources.toml w]
puts $file [join $sources \n]
close $file
set rows [llength [lsort -unique [lmap line $bump_lines {lindex $line 2}]]]
puts "bumps: [expr {[llength $bump_lines] / 2 / $rows}] x $rows for each rail"

save_stage $::env(STAGE_OUT)
