# Top detailed placement
source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 4

read_liberty $::env(SLICE_LIB)
open_stage $::env(STAGE_IN)
set_routing_layers -signal M1-M7 -clock M1-M7

# Buffer trees, setup repair and legalising
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring

# Spare cells, legalised among the placed ones
source flow/top/spare_cells.tcl
detailed_placement

save_stage $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def

# Timing at SS, clocks ideal. The slice ports are timed as if both sides were
# clocked at once, until the clock tree stage offsets each slice's clk pin.
set reports $::env(REPORTS)
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/place_hold_paths.rpt
set summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at SS after placement" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
if {$worst ne ""} {
  append summary [format "\nworst path from %s to %s" \
    [get_full_name [[[$worst path] start_path] pin]] [get_full_name [[$worst path] pin]]]
}

set instances 0
set area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr instances
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
append summary [format "\nplaced cells of the top's own %d, cell area %.1f um2" $instances $area]
puts $summary
set file [open $reports/place_summary.txt w]
puts $file $summary
close $file

stop_on_faults "detailed placement" [placement_faults 1]
