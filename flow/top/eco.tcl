# Hold ECO on the routed top: delay cells in front of the endpoints that the
# extracted wires leave short of the margin at FF
source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 4

source flow/top/corners.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M1-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
unset_dont_use {HB*xp67_ASAP7*}

set reports $::env(REPORTS)
file mkdir $reports

# The extracted wires are read back from their SPEF, as the finish stage and
# sign-off read them. Timed straight from the extraction, the slices' input
# pins read 40 ps of hold short at FF that neither of those sees.
proc extract_wires {file} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  read_spef $file
}
extract_wires $reports/eco_before.spef

# Sign-off's extraction read 6 to 7 ps less hold at FF than this one on the
# same routes (scan_in[35] into bank 2: -0.2 ps there, about +6 ps here), so
# the margin is 12 ps. Each short endpoint gets the smallest hold cell that
# covers its miss, on its own pin, unless the pin has less than 60 ps of setup
# slack at SS to give.
set margin 12.0
set before [worst_slack -min -scene ff]
set short {}
set kept 0
foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes ss -to $pin] 0] slack]
  if {$setup < 60.0} {
    incr kept
    continue
  }
  lappend short [list [get_full_name $pin] [get_property $path slack]]
}

set cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set count 0
foreach endpoint $short {
  lassign $endpoint pin slack
  set cell [lindex $cells [expr {min(3, int(($margin - $slack) / 10.0))}]]
  incr count
  insert_buffer -load_pins [get_pins $pin] -buffer_cell ${cell}_ASAP7_75t_R \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
}
puts [format "hold ECO: %d endpoints under %.0f ps at FF, worst %.1f ps before, %d left for want of setup slack" \
  $count $margin $before $kept]

# The new cells are placed, and only their nets are routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -output_drc $reports/eco_drc.rpt -verbose 1

extract_wires $reports/eco_after.spef
set lines [list [format "hold ECO: %d delay cells, FF hold WNS %.1f ps before and %.1f ps after, SS setup WNS %.1f ps" \
  $count $before [worst_slack -min -scene ff] [worst_slack -max -scene ss]]]
puts [join $lines \n]
set file [open $reports/eco.txt w]
puts $file [join $lines \n]
close $file

save_stage $::env(STAGE_OUT)
