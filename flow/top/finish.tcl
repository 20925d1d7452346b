# Fill, checks and final files
source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 4

source flow/top/corners.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M1-M7 -clock M4-M7

set reports $::env(REPORTS)
file mkdir $reports

# Fill and decap. Every threshold's fillers are offered, because each
# threshold's cells carry their own implant.
set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement

# DRC after fill
drt::check_drc -output_file $reports/final_drc.rpt
set markers 0
set file [open $reports/final_drc.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*srcs:} $line]} {
    incr markers
  }
}
close $file

set antennas [check_antennas -report_file $reports/final_antenna.rpt]

# Final files. The DEF goes first, because extraction drops the router's patches.
set final [file rootname $::env(STAGE_OUT)]
save_stage $::env(STAGE_OUT)
write_def $final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef

# The port delays count from the register nearest the mean arrival on these wires.
read_checked_sdc $::env(FLOW_SDC)

# Reports on extracted wires
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $reports/final_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

set lines {}
foreach corner $corners {
  set setup [lindex [find_timing_paths -path_delay max -scenes $corner] 0]
  set hold [lindex [find_timing_paths -path_delay min -scenes $corner] 0]
  lappend lines [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" [string toupper $corner] \
    [get_property $setup slack] [get_property $hold slack]]
}
lappend lines [format "setup TNS %.1f ps" [total_negative_slack -max]]
lappend lines "router markers after fill: $markers"
lappend lines "antenna violations: $antennas (the technology LEF states no antenna rules)"
with_output_to_variable area { report_design_area }
lappend lines [string trim $area]
puts [join $lines \n]
set file [open $reports/final_summary.txt w]
puts $file [join $lines \n]
close $file

set faults [placement_faults 1]
if {$markers} {
  lappend faults "$markers router markers, listed in $reports/final_drc.rpt"
}
stop_on_faults "finish" $faults
