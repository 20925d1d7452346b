# Timing-driven global placement of the slice
source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 4

open_stage $::env(STAGE_IN)
set_routing_layers -signal M1-M5 -clock M1-M5

# a buffer at every port that switches
buffer_ports -inputs -outputs

# The target density is the cells' share of the free rows plus a margin, so the
# cells spread evenly instead of packing at the stock 0.7.
set free 0.0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set free [expr {$free + [microns [$box dx]] * [microns [$box dy]]}]
}
set cells 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set density [expr {min(0.8, $cells / $free + 0.12)}]
puts [format "cells fill %.1f%% of the rows, target density %.2f" [expr {100 * $cells / $free}] $density]

global_placement -timing_driven -density $density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def

stop_on_faults "global placement" [placement_faults 0]
