# Clock tree of the slice, then setup and hold repair at SS and FF
source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan_leaves.tcl
set_thread_count 4

# SS for setup, FF and TT for hold. TT also gives the tree's slew limit.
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
read_checked_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set_routing_layers -signal M1-M5 -clock M4-M5

# Clock nets are routed on M4 and M5, whose resistance is under half of the
# platform's clock estimate.
set_wire_rc -clock -layers {M4 M5}

# Tree of LVT buffers, the Vt that synthesis names first. The SRAMs' clock pins
# stay on the register tree.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$::env(CTS_ARGS)
restitch_scan_chains $::env(REPORTS)

# The port delays count from the mean arrival of the built tree, so the
# constraints are read again once its wires are estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_checked_sdc $::env(FLOW_SDC)

# Setup repair at SS, with a margin kept for routing, then hold repair at FF and
# TT with the delay cells, which setup repair would take as small buffers. Hold
# is repaired only where it misses, since the routing stage repairs it again on
# global routes.
repair_timing -setup -setup_margin 40
unset_dont_use $hold_cells
repair_timing -hold -setup_margin 40 -hold_margin 0 -hold_missed_only
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement

save_stage $::env(STAGE_OUT)

# Clock figures. Each register's latency is the middle of its early and late
# arrival at its clock pin. Macros and clock gates are no sinks.
set reports $::env(REPORTS)
file mkdir $reports
estimate_parasitics -placement

proc latency {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

set sinks {}
set slew 0.0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  lappend sinks $pin
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}

# Port registers: those that an input other than scan_en reaches, and those that
# drive an output.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set port_registers {}
foreach end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  set inst [[get_property $end endpoint] instance]
  dict set port_registers [get_full_name $inst] 1
}
foreach end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  set inst [[get_property $end startpoint] instance]
  dict set port_registers [get_full_name $inst] 1
}

set lines {}
foreach corner $corners {
  set times {}
  set at_ports {}
  foreach pin $sinks {
    set time [latency $pin $corner]
    lappend times $time
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend at_ports $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread [tcl::mathfunc::max [expr {[tcl::mathfunc::max {*}$at_ports] - $mean}] \
    [expr {$mean - [tcl::mathfunc::min {*}$at_ports]}]]
  lappend lines [format "%s: mean insertion %.1f ps, registers %.1f to %.1f ps, %d port registers within %.1f ps of the mean" \
    [string toupper $corner] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [llength $at_ports] $spread]
}
lappend lines [format "largest slew at a register clock pin, any corner: %.1f ps" $slew]
set read_register [get_pins -hierarchical u_lookup.read_entry*/D]
lappend lines [format "read register (%d bits): worst setup slack %.1f ps at SS" \
  [llength $read_register] [get_property [lindex [find_timing_paths -to $read_register -scenes ss] 0] slack]]
# Returned credits open the clock gates of the credit registers, late in the cycle.
set credit_gates [get_pins u_credits.u_*_gate.u_icg/ENA]
lappend lines [format "credit clock gates (%d enables): worst setup slack %.1f ps at SS" \
  [llength $credit_gates] [get_property [lindex [find_timing_paths -to $credit_gates -scenes ss] 0] slack]]
lappend lines [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps after the tree and repair" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts [join $lines \n]
set file [open $reports/cts_summary.txt w]
puts $file [join $lines \n]
close $file

set file [open $reports/cts_skew.rpt w]
foreach corner $corners {
  with_output_to_variable text { report_clock_skew -scenes $corner }
  puts $file "$corner\n$text"
}
close $file
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $reports/cts_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $reports/cts_hold_paths.rpt

stop_on_faults "clock tree" [placement_faults 1]
