# Clock tree of the top, with the slices' clock pins reached early by their own
# insertion, then setup and hold repair at SS and FF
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
read_checked_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

set_routing_layers -signal M1-M7 -clock M4-M7
source $::env(LAYOUT_SETTINGS)

# Clock nets are estimated on M5 to M7, where the router puts the long trunks
# to the outer slices.
set_wire_rc -clock -layers {M5 M6 M7}

# Slice insertion at each corner, as the routed slice's views measured it
set insertion {}
foreach corner $corners {
  set file [open $::env(SLICE_CLOCKS)_[string toupper $corner].txt]
  set text [read $file]
  close $file
  if {![regexp {mean insertion ([-\d.]+) ps} $text -> time]} {
    error "no mean insertion in $::env(SLICE_CLOCKS)_[string toupper $corner].txt"
  }
  dict set insertion $corner $time
}

# Clock pins by kind: the slices, the SRAMs and the top's own registers.
# Clock gates are no sinks.
set registers {}
set slice_pins {}
set sram_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {$master eq "mre_slice"} {
    lappend slice_pins $pin
  } elseif {$master in $macro_masters} {
    lappend sram_pins $pin
  } elseif {![string match ICG* $master]} {
    lappend registers $pin
  }
}
set slice_pins [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $slice_pins]

# A pin's arrival is the middle of its early and late arrival.
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no clock arrival at [get_full_name $pin] at $corner"
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The slice views carry the slice's tree as max and min_clock_tree_path, and the
# tree builder balances each slice pin with that delay behind it.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$::env(CTS_ARGS)
restitch_scan_chains $::env(REPORTS)
estimate_parasitics -placement

# The port delays count from the mean arrival of the built tree, so the
# constraints are read again once its wires are estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_checked_sdc $::env(FLOW_SDC)

# A slice input fed from the die edge can miss hold at FF, because the port has
# no delay outside at hold and the slice registers share the top's mean
# arrival. The port buffer in front of such a pin becomes the smallest hold
# cell that meets hold with setup kept, so that the rows between the die edge
# and the slice need no second cell for the bit. Hold is repaired here only
# where it misses, since the routing stage repairs it again on global routes.
set setup_margin 40
set hold_margin 0
set resized 0
unset_dont_use $hold_cells
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == mre_slice"] -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set buffer [$driver instance]
  set input [get_pins -of_objects $buffer -filter "direction == input"]
  if {![regexp {^(BUF|HB)} [get_property $buffer ref_name]]
      || [get_ports -quiet -of_objects [get_nets -of_objects $input]] eq ""} {
    continue
  }
  if {[get_property $pin slack_min] >= $hold_margin} {
    continue
  }
  set original [get_property $buffer ref_name]
  set chosen $original
  foreach cell $hold_cells {
    replace_cell $buffer $cell
    if {[get_property $pin slack_max] < $setup_margin} {
      break
    }
    set chosen $cell
    if {[get_property $pin slack_min] >= $hold_margin} {
      break
    }
  }
  replace_cell $buffer $chosen
  if {$chosen ne $original} {
    incr resized
  }
}
puts "$resized port buffers in front of slice inputs became hold cells"
estimate_parasitics -placement

# Setup repair at SS, then hold repair at FF and TT with the delay cells, which
# setup repair would take as small buffers. Hold repair keeps 100 ps of setup
# where there is that much: otherwise it slows a buffer that the credit_up
# input shares with the clock gate of the up-tree output, whose setup slack
# was 126 ps in run 013.
set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -setup_margin 100 -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement

save_stage $::env(STAGE_OUT)

# Clock figures. A slice pin counts with the slice's mean insertion behind it.
set reports $::env(REPORTS)
file mkdir $reports
estimate_parasitics -placement

set lines {}
foreach corner $corners {
  set times [lmap pin $registers {arrival $pin $corner}]
  set register_mean [mean $times]
  set slice_insertion [dict get $insertion $corner]
  set slice_times {}
  set parts {}
  foreach pin $slice_pins {
    set time [expr {[arrival $pin $corner] + $slice_insertion}]
    lappend slice_times $time
    lappend parts [format "%s %.1f" [get_full_name [$pin instance]] $time]
  }
  set slice_mean [mean $slice_times]
  set sram_times [lmap pin $sram_pins {arrival $pin $corner}]
  lappend lines [format "%s: top registers %.1f ps mean, %.1f to %.1f" [string toupper $corner] \
    $register_mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  lappend lines [format "    slice registers %.1f ps mean (pin plus %.1f ps: %s), %+.1f ps from the top's" \
    $slice_mean $slice_insertion [join $parts ", "] [expr {$slice_mean - $register_mean}]]
  lappend lines [format "    SRAM clock pins %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
}

# Register clock-pin slew at TT, where sign-off judges it
set slew 0.0
foreach pin $registers {
  with_output_to_variable text { report_slews -scenes tt -digits 3 $pin }
  foreach value [regexp -all -inline {[-\d]+\.\d+} $text] {
    set slew [expr {max($slew, $value)}]
  }
}
lappend lines [format "largest slew at a register clock pin at TT: %.1f ps" $slew]
# Returned credits open the clock gate of the up_ output, late in the cycle.
set credit_gate [get_pins u_up.u_gate.u_icg/ENA]
lappend lines [format "credit_up clock gate enable: worst setup slack %.1f ps at SS" \
  [get_property [lindex [find_timing_paths -to $credit_gate -scenes ss] 0] slack]]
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
