# Static drop of the top's grid at several feed pitches, in openroad

set here [file dirname [info script]]
source [file join $here report.tcl]
source [file join $here .. .. flow top bumps.tcl]

set def_file [setting GRID_IR_DEF]
set pitches [setting GRID_IR_PITCHES "50 100"]
set out_dir [setting GRID_IR_OUT]
set total_mw [setting GRID_IR_TOTAL_MW 91.8]
set slice_mw 18.88
set macro_mw {fakeregfile_128x64 1.2 fakeram_256x64 2.0}
set volts 0.7
set pad 16.0
file mkdir $out_dir

set block [read_layout $def_file [setting GRID_IR_LEFS]]
set tech [ord::get_db_tech]

# Resistance per square and per cut, from the kit's setRC.tcl. It gives none
# above M7, so M8 and M9 take M7's.
proc set_layer_rc {args} {
  array set option $args
  if {[info exists option(-layer)]} {
    set layer [$::tech findLayer $option(-layer)]
    $layer setResistance [expr {1000 * $option(-resistance) * [microns [$layer getWidth]]}]
  } elseif {[info exists option(-via)]} {
    [$::tech findLayer $option(-via)] setResistance [expr {1000 * $option(-resistance)}]
  }
}
proc set_wire_rc {args} {}
source [readable [setting PLATFORM_DIR]/setRC.tcl]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

# Instance power
# Slices and macros take the figures that sign-off uses, and the rest of the
# total is spread over the top's cells by area.
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set fixed_mw 0.0
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "mre_slice"} {
    set power $slice_mw
  } elseif {[dict exists $macro_mw [$master getName]]} {
    set power [dict get $macro_mw [$master getName]]
  } elseif {[$master getType] eq "CORE"} {
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    lappend cells $inst $area
    set cell_area [expr {$cell_area + $area}]
    continue
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power / 1000}]
  set fixed_mw [expr {$fixed_mw + $power}]
}
set cells_mw [expr {$total_mw - $fixed_mw}]
if {$cells_mw < 0 || $cell_area == 0} {
  error "no power left for the cells: $total_mw mW in all, $fixed_mw mW in slices and macros"
}
foreach {inst area} $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cells_mw / 1000 * $area / $cell_area}]
}
puts [format "power: %.2f mW in slices and macros, %.2f mW in %d cells" $fixed_mw $cells_mw [expr {[llength $cells] / 2}]]

# One analysis a net and pitch, fed like sign-off at five points along the strap
# under each bump
set lines {}
foreach pitch $pitches {
  set points [feed_points [bump_sites $pitch $pad] $pad]
  foreach net {VDD VSS} {
    set stem $out_dir/${net}_$pitch
    set file [open $stem.vsrc w]
    set count 0
    foreach point $points {
      lassign $point point_net x y
      if {$point_net eq $net} {
        puts $file [format "%.3f, %.3f, 1.6, %s" $x $y [expr {$net eq "VDD" ? $volts : 0}]]
        incr count
      }
    }
    close $file
    analyze_power_grid -net $net -vsrc $stem.vsrc -voltage_file $stem.voltage.csv

    # worst instance pin
    set channel [open $stem.voltage.csv]
    gets $channel
    set worst {}
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] inst pin layer x y voltage
      set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
      if {![llength $worst] || $drop > [lindex $worst 0]} {
        set worst [list $drop $inst $x $y]
      }
    }
    close $channel
    if {![llength $worst]} {
      error "$stem.voltage.csv lists no pins"
    }
    lassign $worst drop inst x y
    lappend lines [format "%s fed every %g um (%d points): %.2f%%, %.1f mV at %s (%s, %s)" \
      $net $pitch $count [expr {100 * $drop / $volts}] [expr {1000 * $drop}] $inst $x $y]
  }
}

set file [open $out_dir/summary.txt w]
puts $file "$def_file, $total_mw mW in all"
puts $file [join $lines \n]
close $file
puts [join $lines \n]
