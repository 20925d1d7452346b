# Hand-off SDC of one mode, with the port delays' reference resolved on the routed database
source flow/common/kit.tcl
set_thread_count 4

set corners {ss tt ff}
define_corners {*}$corners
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
  if {[info exists ::env(SLICE_VIEWS)]} {
    read_liberty -corner $corner $::env(SLICE_VIEWS)_$tag.lib
  }
}
read_db $::env(STAGE_IN)
read_spef $::env(SPEF)

# The mode's constraints as sign-off reads them, on the built tree
set mode_sdc $::env(MODE_SDC)
set ::clock_tree_built 1
read_checked_sdc $mode_sdc
if {[llength $unmatched]} {
  error "[llength $unmatched] constraint queries match nothing in [current_design]"
}
read_spef $::env(SPEF)

# Clock arrivals. Macros, hardened blocks and clock gates are no registers of
# the tree, and they go by their masters, since the router's timer does not
# flag the SRAMs as macros.
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no clock arrival at [get_full_name $pin] at $corner"
}
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend registers $pin
  }
}

# write_sdc names the slow corner's library in set_driving_cell, which the other
# corners lack, so the option is dropped, and it writes a library cell's
# derates once for each corner, so repeated lines are dropped.
set sdc_out $::env(SDC_OUT)
file mkdir [file dirname $sdc_out]
write_sdc -no_timestamp $sdc_out.written
set file [open $sdc_out.written]
set written [split [read $file] \n]
close $file
file delete $sdc_out.written

set kept {}
set seen {}
foreach line $written {
  if {[string match {set_driving_cell *} $line]} {
    regsub { -library \S+} $line {} line
  }
  if {![string match #* $line] && [string trim $line] ne ""} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}

# What was written: every port delay from one reference pin, and no other file
set delays [lsearch -all -inline -regexp $kept {^set_(input|output)_delay }]
if {![llength $delays]} {
  error "write_sdc wrote no port delay"
}
set references {}
foreach line $delays {
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name]} {
    error "a port delay without a reference pin: $line"
  }
  dict incr references $name
}
if {[dict size $references] != 1} {
  error "the port delays name [dict size $references] reference pins: [dict keys $references]"
}
set reference_name [lindex [dict keys $references] 0]
set reference [get_pins $reference_name]
foreach line $kept {
  if {[regexp {^\s*source\s|/opt/signoff} $line]} {
    error "the written SDC still reads another file: $line"
  }
}

# Header with the reference arrivals, and the worst slacks that the constraints
# give on this SPEF, which the hand-off check compares
set mode [lindex [split [file rootname [file tail $mode_sdc]] _] end]
set header [list \
  "# [current_design], $mode mode, written from the routed database (ps, fF)" \
  "# Layout: $::env(STAGE_IN) and $::env(SPEF); constraints: $mode_sdc"]
if {[info exists ::env(SLICE_VIEWS)]} {
  lappend header "# Slice timing models: $::env(SLICE_VIEWS)_SS.lib, _TT.lib and _FF.lib"
}
lappend header \
  "#" \
  "# The clock is propagated. Every port delay counts from the clock arrival at" \
  "# the reference pin $reference_name," \
  "# which the constraints chose as the register nearest the mean arrival over" \
  "# the three corners. The mean is that of the level's [llength $registers] registers, without" \
  "# clock gates and macros. Setup and hold are the worst slacks that the" \
  "# constraints give with the SPEF of the same layout." \
  "#" \
  "# Corner   Mean arrival   Reference pin    Setup WNS     Hold WNS"
foreach corner $corners {
  set times [lmap pin $registers {arrival $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set line [format "# %-6s %9.1f ps %13.1f ps %+10.1f ps %+10.1f ps" [string toupper $corner] $mean \
    [arrival $reference $corner] [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  lappend header $line
  puts $line
}
lappend header "" "set_units -time ps -capacitance fF" ""

set file [open $sdc_out w]
puts $file [join [concat $header $kept] \n]
close $file
puts "reference pin $reference_name, [llength $delays] port delays"
