# Top views at one corner
source flow/common/kit.tcl
set_thread_count 4

set corner $::env(CORNER)

# One corner a session. With several loaded, every view takes the slow corner's
# clock to output, which hides hold.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(SLICE_VIEWS)_$corner.lib
read_db $::env(STAGE_IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# View SDC without set_driving_cell, which the timing model would add to every
# arc (25 ps at the clock port).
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
  error "[llength $unmatched] constraint queries match nothing in the top"
}
source $platform/setRC.tcl

# The SPEF is read again after the constraints, or it misses their port loads.
read_spef $::env(SPEF)
set view $::env(VIEW_OUT)
file mkdir [file dirname $view]
write_timing_model -library_name mre_top_[string tolower $corner] -cell_name mre_top $view

# Abstract LEF, bump straps as supply pins
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
