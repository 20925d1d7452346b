# A hand-off SDC read alone, as the chip reads it: the hand-off netlist and
# Liberty of one corner, no other file, every query matched

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/targets/report.tcl
source flow/common/kit.tcl

set sdc [setting HANDOFF_SDC]
set corner [setting CORNER]
set level [setting LEVEL]
set label "[file tail $sdc] at $corner"

set text ""
check self_contained "$label names no file outside the hand-off" {
  set channel [open [readable $sdc]]
  set ::text [read $channel]
  close $channel
  set outside {}
  foreach line [split $::text \n] {
    if {[regexp {/opt/signoff|^\s*source\s} $line]} {
      lappend outside [string trim $line]
    }
  }
  list [expr {![llength $outside]}] \
    [expr {[llength $outside] ? "[llength $outside] lines, the first: [lindex $outside 0]" : "no source command or sign-off path"}]
}

check link "$level linked from the hand-off netlist" {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty [readable $platform/lib/NLDM/$macro.lib]
  }
  if {[info exists ::env(SLICE_LIB)]} {
    read_liberty [readable $::env(SLICE_LIB)]
  }
  read_verilog [readable [setting NETLIST]]
  link_design $level
  list 1 "[setting NETLIST] with the kit's $corner Liberty"
}
if {$failed} {
  finish
}

check matched "every query of $label matches" {
  read_checked_sdc $sdc
  list [expr {![llength $unmatched]}] \
    [expr {[llength $unmatched] ? "[llength $unmatched] match nothing, the first: [lindex $unmatched 0]" : "read with no unmatched query"}]
}

# The header gives the worst slacks of the committed constraints on the same
# SPEF, so the file must time the layout as they did.
set tolerance 0.5
check slack "$label gives the header's worst slacks within $tolerance ps" {
  if {![regexp -line "^# $corner\\s+\\S+ ps\\s+\\S+ ps\\s+(\\S+) ps\\s+(\\S+) ps\$" $::text -> setup hold]} {
    error "no $corner row in the header"
  }
  read_spef [readable [setting SPEF]]
  set measured_setup [worst_slack -max]
  set measured_hold [worst_slack -min]
  set ok [expr {abs($measured_setup - $setup) <= $tolerance && abs($measured_hold - $hold) <= $tolerance}]
  list $ok [format "setup %+.1f ps, hold %+.1f ps; header %+.1f ps, %+.1f ps" $measured_setup $measured_hold $setup $hold]
}

finish
