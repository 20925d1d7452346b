# Hold ECO on the routed slice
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
source $platform/setRC.tcl
set_routing_layers -signal M1-M5 -clock M4-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
unset_dont_use $hold_cells

set reports $::env(REPORTS)
file mkdir $reports

# The extraction reaches the timer only through its SPEF.
proc extract_wires {file} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  read_spef $file
}
extract_wires $reports/eco_before.spef
read_checked_sdc $::env(FLOW_SDC)

# On run 013's routed slice sign-off read hold at most 3.6 ps below the flow's
# timer on its own extraction, at FF or TT (run 016).
set margin 5.0

# Short endpoints with setup to spare, at every corner. An endpoint takes the
# largest miss of its ten worst paths.
proc short_endpoints {margin} {
  set misses [dict create]
  foreach corner {ff tt ss} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000 -endpoint_path_count 10 \
        -slack_max $margin] {
      set miss [expr {$margin - [get_property $path slack]}]
      set pin [get_full_name [get_property $path endpoint]]
      if {![dict exists $misses $pin] || $miss > [dict get $misses $pin]} {
        dict set misses $pin $miss
      }
    }
  }
  set short {}
  set kept {}
  dict for {pin miss} $misses {
    if {[get_pins -quiet $pin] eq ""} {
      lappend kept $pin
      continue
    }
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes ss -to [get_pins $pin]] 0] slack]
    if {$setup < 60.0} {
      lappend kept $pin
      continue
    }
    lappend short [list $pin $miss]
  }
  list $short $kept
}

# A hold cell sized to the miss in front of each short endpoint, then placement
# and routing of the new cells. Legalizing them moves neighbours, so a second
# pass mends the ends that this leaves short.
set before [worst_slack -min -scene ff]
set cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set count 0
foreach pass {1 2} {
  lassign [short_endpoints $margin] short kept
  puts [format "hold ECO pass %d: %d endpoints under %.0f ps at any corner, %d left: %s" \
    $pass [llength $short] $margin [llength $kept] $kept]
  if {![llength $short]} {
    break
  }
  foreach endpoint $short {
    lassign $endpoint pin miss
    set cell [lindex $cells [expr {min(3, int($miss / 10.0))}]]
    incr count
    insert_buffer -load_pins [get_pins $pin] -buffer_cell ${cell}_ASAP7_75t_R \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -output_drc $reports/eco_drc.rpt -verbose 1
  extract_wires $reports/eco_after.spef
  read_checked_sdc $::env(FLOW_SDC)
}

set lines [list [format "hold ECO: %d delay cells, FF hold WNS %.1f ps before and %.1f ps after, TT %.1f ps and SS %.1f ps after, SS setup WNS %.1f ps" \
  $count $before [worst_slack -min -scene ff] [worst_slack -min -scene tt] [worst_slack -min -scene ss] [worst_slack -max -scene ss]]]
puts [join $lines \n]
set file [open $reports/eco.txt w]
puts $file [join $lines \n]
close $file

save_stage $::env(STAGE_OUT)

stop_on_faults "hold ECO" [placement_faults 1]
