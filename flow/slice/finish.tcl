# Fill, final checks and the slice's final database, DEF, netlist and SPEF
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
set_routing_layers -signal M1-M5 -clock M4-M5

set reports $::env(REPORTS)
file mkdir $reports

# Fill every gap in the rows, with decap where it fits. Each threshold's cells
# carry their own implant, so every threshold's fillers are offered.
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

# The router's checker after fill, on every layer and wire. Markers between a
# supply wire and a macro come from the power grid, and any other is a fault here.
drt::check_drc -output_file $reports/final_drc.rpt
set markers 0
set grid 0
set file [open $reports/final_drc.rpt]
foreach line [split [read $file] \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set others [lsearch -all -inline -not -regexp [regexp -all -inline {net:\S+} $sources] {^net:(VDD|VSS)$}]
  if {[llength $others] || ![string match *inst:* $sources]} {
    incr markers
  } else {
    incr grid
  }
}
close $file

set antennas [check_antennas -report_file $reports/final_antenna.rpt]

# Final files. The DEF is written before extraction, which drops the router's patches.
set final [file rootname $::env(STAGE_OUT)]
save_stage $::env(STAGE_OUT)
write_def $final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef

# The port delays count from the register nearest the mean arrival on these wires.
read_checked_sdc $::env(FLOW_SDC)

# reports on extracted wires
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $reports/final_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

set read_register [get_pins -hierarchical u_lookup.read_entry*/D]
set lines {}
foreach corner $corners {
  set setup [lindex [find_timing_paths -path_delay max -scenes $corner] 0]
  set hold [lindex [find_timing_paths -path_delay min -scenes $corner] 0]
  lappend lines [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" [string toupper $corner] \
    [get_property $setup slack] [get_property $hold slack]]
}
lappend lines [format "setup TNS %.1f ps" [total_negative_slack -max]]
lappend lines [format "read register (%d bits): worst setup slack %.1f ps at SS" \
  [llength $read_register] [get_property [lindex [find_timing_paths -to $read_register -scenes ss] 0] slack]]
lappend lines "router markers after fill: $markers on signal wires and fill, $grid between the supply grid and a macro"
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
