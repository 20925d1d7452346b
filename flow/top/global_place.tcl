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

global_placement -timing_driven -density $density

# Each slice's reset register goes right under the slice's rst_n pin, and
# detailed placement legalizes it there.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mre_slice"} {
    continue
  }
  set pin [$inst findITerm rst_n]
  set driver ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
    error "rst_n of [$inst getName] does not come straight from a register"
  }
  set box [$pin getBBox]
  set master [$driver getMaster]
  $driver setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] \
    [expr {[$box yMin] - [$master getHeight]}]
  puts "[$driver getName] under [$inst getName]/rst_n at [format {%.2f %.2f} \
    [microns [$box xMin]] [microns [$box yMin]]] um"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def

stop_on_faults "global placement" [placement_faults 0]
