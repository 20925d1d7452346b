# Timing-driven global placement of the top, with the slices as their timing views
source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 4

read_liberty $::env(SLICE_LIB)
open_stage $::env(STAGE_IN)
set_routing_layers -signal M1-M7 -clock M1-M7

# a buffer at every port that switches, in the margin rows next to its pin
buffer_ports -inputs -outputs

# The target density is the cells' share of the column's free rows plus a margin.
# Counted over the whole die, with its channels and margins, it would spread the
# top's logic out of the column.
set block [block]
set column_left {}
set column_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend column_left [$box xMin]
    lappend column_right [$box xMax]
  }
}
set column_left [tcl::mathfunc::min {*}$column_left]
set column_right [tcl::mathfunc::max {*}$column_right]
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {max([$box xMin], $column_left)}]
  set right [expr {min([$box xMax], $column_right)}]
  if {$right > $left} {
    set free [expr {$free + [microns [expr {$right - $left}]] * [microns [$box dy]]}]
  }
}
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set density [expr {min(0.8, $cells / $free + 0.12)}]
puts [format "cells fill %.1f%% of the column's rows, target density %.2f" [expr {100 * $cells / $free}] $density]

# Each slice's reset register and the inverter behind its QN stand right under
# the slice's rst_n pin, held there through global placement and legalized
# with the rest.
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}
set reset_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mre_slice"} {
    continue
  }
  set pin [$inst findITerm rst_n]
  set chain {}
  set driver [driver_of $pin]
  while {$driver ne "" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    lappend chain $driver
    set driver [driver_of [input_of $driver]]
  }
  if {$driver eq "" || ![regexp {^(DFF|SDF)} [[$driver getMaster] getName]] || [llength $chain] > 1} {
    error "rst_n of [$inst getName] does not come from a register through at most one inverter"
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMax] == [[$inst getBBox] yMin]} {
      set origin [lindex [$row getOrigin] 0]
      set site [[$row getSite] getWidth]
      set y [[$row getBBox] yMin]
    }
  }
  set x [expr {$origin + ($x - $origin) / $site * $site}]
  set right $x
  set left $x
  foreach cell [concat $chain [list $driver]] {
    set width [[$cell getMaster] getWidth]
    if {$cell eq $driver} {
      set left [expr {$left - $width}]
      $cell setLocation $left $y
    } else {
      $cell setLocation $right $y
      set right [expr {$right + $width}]
    }
    $cell setPlacementStatus FIRM
    lappend reset_cells $cell
  }
  puts "[$driver getName] under [$inst getName]/rst_n at [format {%.2f %.2f} [microns $x] [microns $y]] um"
}

global_placement -timing_driven -density $density
foreach cell $reset_cells {
  $cell setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def

stop_on_faults "global placement" [placement_faults 0]
