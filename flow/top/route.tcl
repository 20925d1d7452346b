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
source $::env(LAYOUT_SETTINGS)

set reports $::env(REPORTS)
file mkdir $reports

# Routing layers
# Routes keep off M1, because a router wire on a cell's pin widens it over the
# cell's own V0, which the deck rejects. M6 and M7 carry the outer slices' side
# ports across the inner ones, so they keep a smaller reserve.
set_routing_layers -signal M1-M7 -clock M4-M7
set_global_routing_layer_adjustment M1 1.0
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# SRAM pin access
# An M5 blockage over the pins and one track either side makes the router enter
# them on M4. A via from M5 onto a 24 nm pin would reach into the macro's own
# supply stripes beside it.
set block [block]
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

# Global route, which stops the stage on overflow
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_checked_sdc $::env(FLOW_SDC)
puts [format "global route before repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20

# The hold ECO repairs again on the extracted routes with margins of 11 ps on
# paths from ports and 6 ps on others, so ends repaired to 12 ps here seldom
# need a second cell there. Ends that meet the margin get nothing more.
unset_dont_use $hold_cells
repair_timing -hold -setup_margin 100 -hold_margin 12 -hold_missed_only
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

# Detailed routing needs setup within 1% of the period and hold met.
if {[worst_slack -max] < -12.5 || [worst_slack -min] < 0} {
  stop_on_faults "global route" [list "timing is not met closely enough to route: $summary"]
}

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -verbose 1

# The blockages only steered the router, and some lie over supply straps.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Router markers
# A marker between a supply wire and a macro or slice is the power grid's, which
# the router leaves alone. Any other is the router's own.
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

# failed route kept for diagnosis
if {$signal} {
  save_stage [file rootname $::env(STAGE_OUT)]_failed.odb
  stop_on_faults "detailed route" [list "$signal router markers on signal wires, listed in $reports/route_drc.rpt"]
}
