# Top power grid: the column's own grid to M5, straps on M6 and M7 over the
# slices' M5 pins, and an M8 and M9 mesh fed from the bumps
source flow/common/kit.tcl
set_thread_count 4

read_liberty $::env(SLICE_LIB)
open_stage $::env(STAGE_IN)

# supplies of every cell, macro and slice
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps as in the slice, for the column, the channels and the
# margins. M6 and M7 run over the slices too and share those layers with
# the side-port wires, so their straps are a pair every 10.8 um.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Sign-off draws each slice's whole current from its M5 supply pins at the
# slice's middle row. Those pins are 0.12 um wide, about 3.9 ohm per um, so
# each net needs vias within a few tenths of a micron of that row: with the
# nearest M6 strap 3.8 um away, the slices' supply read 3.9% of drop. The M6
# pairs therefore have their two straps 0.1 um apart, one pair is centred on
# that row, and a second pair in the other order stands 0.2 um outside it
# (pdngen drops it at 0.1 um).
set slice_rows {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "mre_slice"} {
    set box [$inst getBBox]
    lappend slice_rows [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set middle [lindex $slice_rows 0]
if {[llength [lsort -unique -real $slice_rows]] != 1} {
  error "the slices' middle rows differ: $slice_rows"
}
set m6_width 0.288
set m6_spacing 0.1
set m6_pitch 10.8
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [expr {fmod($middle - ($m6_width + $m6_spacing) / 2, $m6_pitch)}]
set outer_gap 0.2
set outer_spacing [expr {2 * $m6_width + $m6_spacing + 2 * $outer_gap}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $outer_spacing -pitch 1000.0 \
  -offset [expr {$middle - ($outer_spacing + $m6_width) / 2}] -starts_with GROUND

# The margin rows under and over the slices are fed by a pair of M6 straps of
# their own, 162 um apart, which the M5 straps between the slices' pins join.
# Fed from the channels alone, the rails under the outer slices dropped 2.5%.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.504 -pitch 162.0 -offset 0.6
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7

# The mesh has a pair of 1.6 um straps every 10 um on M8 and M9, so that every
# bump of either rail lands on a strap of its own net. The M8 pairs are
# centred on the slices' middle row as well, 1.2 um apart, because the deck
# wants 1 um between long M8 edges.
set mesh_pitch 10.0
set mesh_width 1.6
set mesh_spacing 1.2
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {fmod($middle - ($mesh_width + $mesh_spacing) / 2, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 2.0

# pdngen packs the cuts of V6 to V8 closer than the deck's spacing, so their
# arrays get a cut pitch of their own.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The M6 straps land on the slices' M5 supply pins, and the M5 straps cross the
# memories' M4 pins.
define_pdn_grid -name slices -macro -cells mre_slice -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers {M5 M6}
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo 0
add_pdn_connect -grid memories -layers {M4 M5}

pdngen -dont_add_pins

# Bumps: each rail has one every 50 um in x and y, the two rails alternating
# every 25 um along a row, centred on the die. A bump lands on the M9 strap of
# its net nearest its place, and that strap's stretch under the 16 um pad is the
# net's pin there.
set bump_pitch 50.0
set pad 16.0
set block [block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set columns [expr {int(floor(($die_width - $pad - $bump_pitch / 2) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch - $bump_pitch / 2) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set top_layer [[ord::get_db_tech] findLayer M9]

proc m9_straps {net} {
  global top_layer
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $top_layer && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  lsort -unique -index 0 -integer $straps
}

set sources {}
set bump_lines {}
foreach net_name {VDD VSS} shift {0 0.5} {
  set net [$block findNet $net_name]
  set straps [m9_straps $net]
  if {![llength $straps]} {
    error "no M9 straps on $net_name"
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [ord::microns_to_dbu [expr {$first_x + ($column + $shift) * $bump_pitch}]]
      set y [ord::microns_to_dbu [expr {$first_y + $row * $bump_pitch}]]
      set best {}
      foreach strap $straps {
        set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $x)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance {*}$strap]
        }
      }
      lassign $best distance left right
      set bottom [expr {$y - [ord::microns_to_dbu [expr {$pad / 2}]]}]
      set top [expr {$y + [ord::microns_to_dbu [expr {$pad / 2}]]}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer $left $bottom $right $top
      $pin setPlacementStatus FIRM
      set centre [microns [expr {($left + $right) / 2}]]
      for {set step -2} {$step <= 2} {incr step} {
        lappend points [format {["M9", %.3f, %.3f]} $centre [expr {[microns $y] + $step * $pad / 5}]]
      }
      lappend bump_lines [format "%s %.3f %.3f" $net_name $centre [microns $y]]
    }
  }
  lappend sources "sources.$net_name = \[[join $points {, }]\]"
}

# Feed points for static IR analysis: five along the strap under each pad
file mkdir $::env(REPORTS)
set file [open $::env(REPORTS)/bumps.txt w]
puts $file [join $bump_lines \n]
close $file
set file [open $::env(REPORTS)/power_sources.toml w]
puts $file [join $sources \n]
close $file
puts "bumps: $columns x $rows for each rail, first VDD bump at [format {%.3f %.3f} $first_x $first_y] um"

save_stage $::env(STAGE_OUT)
