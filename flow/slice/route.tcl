# Global and detailed routing of the slice on M1 to M5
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
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

set reports $::env(REPORTS)
file mkdir $reports

# M1 carries the rails and the cells' pins, so routes keep off it. A router wire on
# M1 widens a pin over the cell's own V0, which the kit's DRC deck rejects.
# M4 is the only horizontal layer besides M2 and has no straps in the core, so it
# keeps a smaller reserve. The read bits of both banks run along it to the
# bank-select mux.
set_routing_layers -signal M1-M5 -clock M4-M5
set_global_routing_layer_adjustment M1 1.0
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M4 0.10

# A global route with overflow stops the stage here.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_checked_sdc $::env(FLOW_SDC)
puts [format "global route before repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# repair on the global routes, which are then updated where cells changed
global_route -start_incremental
repair_design

# The slice's paths from its credit inputs end the top's worst setup paths at
# the slice pins, so repair keeps 100 ps on setup where it can, which only
# those and a few paths from the side inputs lack.
repair_timing -setup -setup_margin 100

# The hold ECO repairs again on the extracted routes with a margin of 5 ps. On
# run 013's routed slice sign-off read hold 0.3 ps below the global-route
# estimate on average and 12.7 ps at worst (run 016), so ends repaired to 8 ps
# here seldom need a second cell there. Ends that meet the margin get nothing.
unset_dont_use $hold_cells
repair_timing -hold -setup_margin 20 -hold_margin 8 -hold_missed_only
set_dont_use $hold_cells

# A delay cell can drive a long wire too slowly for the slew limit.
repair_design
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

# Markers between a supply wire and a macro come from the power grid, which the
# router leaves as it is. Any other is the router's own.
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

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -verbose 1
lassign [count_markers $reports/route_drc.rpt] signal grid

# The router can stop with markers left on M2 in the centre of the slice, where the
# read bits and the pick logic crowd the pins east of the ECO strip. A second call
# goes on from the wires that the first one left.
if {$signal} {
  puts "$signal router markers on signal wires after the first call, routing on"
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -verbose 1
  lassign [count_markers $reports/route_drc.rpt] signal grid
}

set antennas [check_antennas -report_file $reports/antenna.rpt]
set lines [list "router markers: $signal on signal wires, $grid between the supply grid and a macro" \
  "antenna violations: $antennas (the technology LEF states no antenna rules)"]
puts [join $lines \n]
set file [open $reports/route.txt w]
puts $file [join $lines \n]
close $file

save_stage $::env(STAGE_OUT)

if {$signal} {
  stop_on_faults "detailed route" [list "$signal router markers on signal wires, listed in $reports/route_drc.rpt"]
}
