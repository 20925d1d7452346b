# Standard-cell power of each level in the workload's idle window against its busy window

set script [file normalize [info script]]
source [file join [file dirname $script] report.tcl]

set out_dir [setting POWER_OUT build/targets/power]
set idle_limit 15.0
set annotated_least 95.0
set corner [setting POWER_CORNER TT]
set scope [setting POWER_SCOPE mre_tb/dut]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set parts [concat mre_top $slices die]
set windows {busy idle}

# Under tclsh the script checks the simulation's log, runs itself in sta once
# for each window, and compares the windows' power.
if {[info commands link_design] eq ""} {
  check workload "the workload passed on the final netlist, with both windows" {
    set channel [open [readable [setting POWER_RUN_LOG]]]
    set log [read $channel]
    close $channel
    if {![regexp -line {^BENCH PASS} $log] || [regexp -line {^BENCH FAIL} $log]} {
      error "the workload did not pass, see [setting POWER_RUN_LOG]"
    }
    foreach window $windows {
      foreach edge {start end} {
        if {![regexp -line "^FIGURE ${window}_${edge}_ns (\\S+)" $log -> time($window,$edge)]} {
          error "no FIGURE ${window}_${edge}_ns in the log"
        }
      }
    }
    list 1 [format "busy %.1f to %.1f ns, idle %.1f to %.1f ns" $time(busy,start) $time(busy,end) \
      $time(idle,start) $time(idle,end)]
  }
  if {![info exists time(idle,end)]} {
    finish
  }

  set runs {}
  foreach window $windows {
    file delete $out_dir/$window.powers
    lappend runs $window [list POWER_WINDOW $window \
      POWER_WINDOW_NS [expr {$time($window,end) - $time($window,start)}]]
  }
  run_sessions $script $out_dir $runs

  foreach window $windows {
    if {[file readable $out_dir/$window.powers]} {
      set channel [open $out_dir/$window.powers]
      set power($window) [read $channel]
      close $channel
    }
  }
  # The limit holds for the standard cells of the whole block: the racks'
  # budget sees the die, and the top's clock trunk feeds the slices. Each
  # level's own share is reported beside it.
  foreach part $parts {
    if {[catch {
      set busy [dict get $power(busy) $part]
      set idle [dict get $power(idle) $part]
    }]} {
      check idle_power_$part "power in both windows" {
        error "no power of $part in both windows"
      }
      continue
    }
    set share [percent $idle $busy]
    set text [format "%.1f%% (idle %.3f mW, busy %.3f mW, standard cells at %s)" \
      $share [expr {$idle * 1e3}] [expr {$busy * 1e3}] $corner]
    if {$part eq "die"} {
      check idle_power_die "idle at most $idle_limit% of busy" {
        list [expr {$share <= $idle_limit}] $text
      }
    } else {
      note idle_power_$part $text
    }
  }
  finish
}

# One window
source [file join [file dirname $script] timing.tcl]
session_results $out_dir
set window [setting POWER_WINDOW]

# Net activity from a SAIF file: every pin on a net gets the net's toggle
# rate and share of time high. Returns the pins annotated, the nets not found
# and the file's length in ns.
proc annotate {file} {
  set channel [open [readable $file]]
  set scale 1e-9
  set duration 0
  set path {}
  set in_nets 0
  set pins {}
  set missing {}
  set depth [llength [split $::scope /]]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> number unit]} {
      set scale [expr {$number * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\S+)\)} $line -> ticks]} {
      set duration [expr {$ticks * $scale}]
    } elseif {[regexp {^\(INSTANCE\s+(.+)$} $line -> name]} {
      lappend path [string map {\\ {}} $name]
    } elseif {$line eq "(NET"} {
      set in_nets 1
    } elseif {$line eq ")"} {
      if {$in_nets} {
        set in_nets 0
      } else {
        set path [lrange $path 0 end-1]
      }
    } elseif {$in_nets && [regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)\)$} $line -> name low high unknown toggles]} {
      if {[join [lrange $path 0 $depth-1] /] ne $::scope} {
        continue
      }
      set inside [lrange $path $depth end]
      set name [string map {\\ {}} $name]
      set net [sta::find_net [join [concat $inside [list $name]] /]]
      if {$net eq "NULL"} {
        # Nets inside a macro's simulation model have no counterpart here.
        set owner [sta::find_instance [join $inside /]]
        if {![llength $inside] || ($owner ne "NULL" && [get_property $owner is_hierarchical])} {
          lappend missing [join [concat $inside [list $name]] /]
        }
        continue
      }
      if {$duration <= 0} {
        error "no DURATION before the nets in $file"
      }
      set density [expr {$toggles / $duration}]
      set duty [expr {$high / double($low + $high + $unknown)}]
      foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin $density $duty
        dict set pins $pin 1
      }
    }
  }
  close $channel
  list [dict size $pins] $missing [expr {$duration * 1e9}]
}

# Power of the standard cells: the slices' power less their macros, and the
# top's as the design's less the slices and its own macros.
proc part_powers {} {
  set macros {}
  foreach instance [sta::network_leaf_instances] {
    if {[get_property $instance is_memory]} {
      lappend macros [get_full_name $instance] [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]
    }
  }
  with_output_to_variable text {
    report_power -instances [get_cells $::slices] -digits 6
  }
  set rest [lindex [sta::design_power [sta::cmd_scene]] 3]
  set powers {}
  foreach slice $::slices {
    if {![regexp -line "^\\s*\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+$slice\$" $text -> total]} {
      error "no power of $slice"
    }
    set rest [expr {$rest - $total}]
    dict for {name watts} $macros {
      if {[string match $slice/* $name]} {
        set total [expr {$total - $watts}]
      }
    }
    dict set powers $slice $total
  }
  dict for {name watts} $macros {
    if {![regexp {^u_slice\d/} $name]} {
      set rest [expr {$rest - $watts}]
    }
  }
  dict set powers mre_top $rest
  dict set powers die [tcl::mathop::+ {*}[dict values $powers]]
  return $powers
}

check design_read_$window "both levels' final netlists and parasitics at $corner" {
  read_corner $corner
  read_verilog [readable [setting POWER_SLICE_NETLIST]]
  read_verilog [readable [setting POWER_TOP_NETLIST]]
  link_design mre_top
  read_parasitics [setting POWER_TOP_SPEF]
  foreach slice $slices {
    read_parasitics [setting POWER_SLICE_SPEF] $slice
  }
  list 1 "[setting POWER_TOP_NETLIST] with [setting POWER_SLICE_NETLIST]"
}

check activity_$window "at least $annotated_least% of pins annotated, $window window" {
  lassign [annotate [setting [string toupper $window]_SAIF]] annotated missing duration
  set length [setting POWER_WINDOW_NS]
  if {abs($duration - $length) > 1.25} {
    error [format "the file covers %.1f ns, the %s window %.1f ns" $duration $window $length]
  }
  set pins 0
  foreach pin [get_pins -hierarchical -quiet *] {
    if {[$pin net] ne "NULL"} {
      incr pins
    }
  }
  set share [percent $annotated $pins]
  set powers [part_powers]
  set channel [open $out_dir/$window.powers w]
  puts $channel $powers
  close $channel
  set text [format "%.1f%% of %d connected pins annotated over %.1f ns" $share $pins $duration]
  if {[llength $missing]} {
    append text ", [llength $missing] nets not found: [examples $missing]"
  }
  list [expr {$share >= $annotated_least && ![llength $missing]}] $text
}

close $result_channel
exit [expr {$failed > 0}]
