# Hold slack of the flow's timer against sign-off's, endpoint by endpoint, on
# one layout: the stage's own wire estimate or the final extraction in the
# flow's session, and sign-off's figures from its timing folder
source flow/common/kit.tcl
set_thread_count 4

set level $::env(LEVEL)
if {$level eq "top"} {
  source flow/top/corners.tcl
} else {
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
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
source $platform/setRC.tcl

# Wires: the final SPEF, the global routes as the routing stage sees them, or
# the placement estimate of the clock tree stage
set wires $::env(WIRES)
if {$wires eq "spef"} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
} elseif {$wires eq "global"} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment M1 1.0
  set_global_routing_layer_adjustment M2-M5 0.25
  if {$level eq "top"} {
    set_global_routing_layer_adjustment M6-M7 0.10
  }
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_checked_sdc $::env(FLOW_SDC)

# Sign-off's hold slack of each endpoint (ns), mode func
proc signoff_slacks {file} {
  set slacks [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "min"} {
      dict set slacks [lindex $fields 5] [list [expr {[lindex $fields 4] * 1000.0}] [lindex $fields 6]]
    }
  }
  close $channel
  if {![dict size $slacks]} {
    error "no hold slack in $file"
  }
  return $slacks
}

proc path_class {end start} {
  global macro_masters
  if {[string first / $end] < 0} {
    return "to port"
  }
  if {[string first / $start] < 0} {
    return "from port"
  }
  set inst [get_cells -quiet [file dirname $end]]
  if {$inst ne "" && [get_property $inst ref_name] in [concat $macro_masters mre_slice]} {
    return "into macro or slice"
  }
  if {[file tail $end] eq "SI"} {
    return "scan input"
  }
  return "register"
}

set lines [list [format "%-20s %-4s %6s %10s %10s %10s" class corner ends "mean diff" "worst diff" "worst end"]]
set dump [open $::env(REPORT).tsv w]
foreach corner {ff tt ss} {
  set slacks [signoff_slacks $::env(SIGNOFF_TIMING)/func/[string toupper $corner]/sta.tsv]
  set table [dict create]
  dict for {end entry} $slacks {
    lassign $entry signoff start
    if {$signoff > 30.0} {
      continue
    }
    set object [get_pins -quiet $end]
    if {$object eq ""} {
      set object [get_ports -quiet $end]
    }
    if {$object eq ""} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -scenes $corner -to $object] 0]
    if {$path eq ""} {
      continue
    }
    set difference [expr {$signoff - [get_property $path slack]}]
    puts $dump [join [list $corner $end [format %.2f [get_property $path slack]] [format %.2f $signoff]] \t]
    set class [path_class $end $start]
    dict lappend table $class [list $difference $end]
  }
  foreach class [lsort [dict keys $table]] {
    set entries [dict get $table $class]
    set differences [lmap entry $entries {lindex $entry 0}]
    set worst [lindex [lsort -real -index 0 $entries] 0]
    lappend lines [format "%-20s %-4s %6d %10.1f %10.1f %s" $class $corner [llength $entries] \
      [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] {*}$worst]
  }
}
close $dump
lappend lines "differences are sign-off's slack less the flow's (ps), at endpoints under 30 ps in sign-off"
puts [join $lines \n]
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
