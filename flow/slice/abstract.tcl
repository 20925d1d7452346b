# Abstract of the slice for the top: LEF, and a timing view of one corner
source flow/common/kit.tcl
set_thread_count 4

set corner $::env(CORNER)

# One corner a session. With several loaded, every view gets the slow corner's
# clock to output, which hides hold at the top.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(STAGE_IN)

# A routed slice is timed on its extracted wires and built tree. The SPEF is read
# again after the constraints, whose port loads it would otherwise miss.
set routed [info exists ::env(SPEF)]
if {$routed} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
}

# The view's SDC is the flow's without set_driving_cell, because the timing model
# would count the driving cell of the clock port into every arc (25 ps).
set view_sdc $::env(VIEW_SDC)
file mkdir [file dirname $view_sdc]
set source [open $::env(FLOW_SDC)]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match {set_driving_cell *} [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
read_checked_sdc $view_sdc
if {[llength $unmatched]} {
  error "[llength $unmatched] constraint queries match nothing in the slice"
}
source $platform/setRC.tcl

# Before routing, the view is an estimate from placement with ideal clocks.
if {$routed} {
  read_spef $::env(SPEF)
  set note "routed slice: propagated clock, extracted wires, corner $corner"
} else {
  estimate_parasitics -placement
  set note "estimate from the placed slice: ideal clock, wires from placement, corner $corner"
}
set view $::env(VIEW_OUT)
file mkdir [file dirname $view]
write_timing_model -library_name mre_slice_[string tolower $corner] -cell_name mre_slice $view
set file [open $view]
set text [read $file]
close $file
set text [regsub {comment : "[^"]*";} $text "comment : \"$note\";"]
set file [open $view w]
puts -nonewline $file $text
close $file

# Pins and obstructions, with the M5 straps as the supply pins
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}

# Clock figures of this corner for the top's tree: the mean insertion of the
# registers, their spread and the largest slew at their clock pins
if {$routed} {
  set latencies {}
  set slew 0.0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    lappend latencies [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set summary [format "%s: mean insertion %.1f ps, registers %.1f to %.1f ps, largest clock pin slew %.1f ps" \
    $corner $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $slew]
  puts $summary
  file mkdir $::env(REPORTS)
  set file [open $::env(REPORTS)/clock_$corner.txt w]
  puts $file $summary
  close $file
}
