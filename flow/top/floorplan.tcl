# Top floorplan
source flow/common/kit.tcl
set_thread_count 4

read_kit
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_verilog $::env(NETLIST)
link_design mre_top
read_checked_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [block]
set db [ord::get_db]
foreach library [$db getLibs] {
  if {[set site [$library findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Slices and column macros by bank
set slices [dict create]
set records [dict create]
set children [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "mre_slice"} {
    if {![regexp {^u_slice(\d)$} $name -> index]} {
      error "unexpected slice instance $name"
    }
    dict set slices $index $inst
  } elseif {$master in {fakeregfile_128x64 fakeram_256x64}} {
    if {![regexp {g_bank\D{0,3}(\d)} $name -> bank]} {
      error "no bank number in $name"
    }
    if {$master eq "fakeregfile_128x64"} {
      dict set records $bank $inst
    } else {
      dict set children $bank $inst
    }
  }
}
foreach {kind found} [list slices $slices "arrival register files" $records "child maps" $children] {
  if {[lsort [dict keys $found]] ne {0 1 2 3}} {
    error "expected $kind 0 to 3, found [lsort [dict keys $found]]"
  }
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set record_width [[[dict get $records 0] getMaster] getWidth]
set record_height [[[dict get $records 0] getMaster] getHeight]
set child_width [[[dict get $children 0] getMaster] getWidth]
set child_height [[[dict get $children 0] getMaster] getHeight]

# Own cell area, flops at scan size
set cell_area 0.0
set macro_area 0.0
set own_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "mre_slice"} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr own_cells
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Outline. The 2.16 um margins at both ends hold the port buffers. They are
# whole rows and M4 tracks, so the slices' side pins stay on the top's tracks.
set margin [ord::microns_to_dbu 2.16]
set die_height [expr {$slice_height + 2 * $margin}]
set channel [ord::microns_to_dbu 10.0]
set tap_distance 25.0

# Column width. The column is filled to 47%, looser than a slice, to leave
# room for the side-port wires of four slices.
set utilisation 0.47
set pin_halo [ord::microns_to_dbu 4.32]
set row_halo [ord::microns_to_dbu 0.54]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns $row_height]}]
set rows [expr {$die_height / $row_height}]
set column_width [expr {($cell_area + $macro_area) / $utilisation / [microns $die_height]}]
set taps [expr {$rows * (2 + $column_width / (2 * $tap_distance))}]
set column_width [ord::microns_to_dbu [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilisation / [microns $die_height]}]]
set least_strip [expr {2 * $pin_halo + [ord::microns_to_dbu 8.64]}]
set column_width [expr {max($column_width, 2 * ($record_width + $child_width + $least_strip))}]

# Slice positions. The slices' M5 pins are on a 48 nm pitch at 12 nm offset, so
# an R0 slice stands on the pitch and the site grid, and an MY slice where its
# mirrored pins fall back on the top's tracks.
set track_pitch 48
set track_offset 12
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
proc next_r0 {x} {
  global site_width track_pitch
  set step [expr {$site_width * $track_pitch / [gcd $site_width $track_pitch]}]
  expr {(($x + $step - 1) / $step) * $step}
}
proc next_my {x} {
  global slice_width track_pitch track_offset
  while {($x + $slice_width - 2 * $track_offset) % $track_pitch} {
    incr x
  }
  return $x
}
proc next_site {x} {
  global site_width
  expr {(($x + $site_width - 1) / $site_width) * $site_width}
}

set column_width [next_site $column_width]
set slice_x(0) 0
set slice_x(1) [next_r0 [expr {$slice_width + $channel}]]
set column_left [next_site [expr {$slice_x(1) + $slice_width + $channel}]]
set column_right [expr {$column_left + $column_width}]
set slice_x(2) [next_my [expr {$column_right + $channel}]]
set slice_x(3) [next_my [expr {$slice_x(2) + $slice_width + $channel}]]
set die_width [next_site [expr {$slice_x(3) + $slice_width}]]

# Rows over the whole die, channels included
initialize_floorplan -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list 0 0 [microns $die_width] [microns $die_height]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Slices, the east pair mirrored
foreach index {0 1 2 3} orient {R0 R0 MY MY} {
  place_at [dict get $slices $index] $slice_x($index) $margin $orient
}

# Column macros, pins facing the strips. The outer slices' banks take the north
# places, because their release wires are the longest. The placer puts most of
# each bank's update logic north of its strip, toward the token switch, and the
# loop has slack to spare there.
set macro_step [ord::microns_to_dbu 2.16]
proc on_step {y} {
  global macro_step
  expr {(($y + $macro_step - 1) / $macro_step) * $macro_step}
}
set middle [expr {(($column_left + $column_right) / 2 / $site_width) * $site_width}]
set record_y(south) $margin
set record_y(north) [on_step [expr {$margin + $record_height}]]
set child_y(south) $margin
set child_y(north) [on_step [expr {$margin + $child_height}]]
set east_record_x [expr {(($column_right - $record_width) / $site_width) * $site_width}]

foreach {bank where} {1 {west south} 0 {west north} 2 {east south} 3 {east north}} {
  lassign $where side end
  set record [dict get $records $bank]
  set child [dict get $children $bank]
  if {$side eq "west"} {
    place_at $record $column_left $record_y($end) MY
    place_at $child [expr {$middle - $child_width}] $child_y($end) R0
  } else {
    place_at $record $east_record_x $record_y($end) R0
    place_at $child $middle $child_y($end) MY
  }

  # Pin keep-outs, for the bits to escape on M2 to M5. A halo is equal on both
  # sides, so each register file's back takes 4.32 um of the channel too.
  foreach macro [list $record $child] {
    odb::dbBox_create $macro $pin_halo $row_halo $pin_halo $row_halo
  }
}

tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x [microns $row_halo] -halo_width_y [microns $row_halo]

# Pins over their slice pins, the rest on the column's edges
set column_ports(bottom) {}
set column_ports(top) {}
set placed_over 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  set iterm ""
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] eq $slice_master} {
    set iterm [lindex $iterms 0]
  } elseif {[regexp {^(copy_valid|desc_ready)\[(\d)\]$} $name -> pin slice]} {
    # These pass the top's reset gate, so they go over their slice's pin by name.
    set iterm [[$block findInst u_slice$slice] findITerm $pin]
  }
  if {$iterm ne ""} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set slice_box [[$iterm getInst] getBBox]
    set y [expr {[$box yMin] == [$slice_box yMin] ? 0 : $die_height}]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    place_pin -pin_name $name -layer $layer -location [list [microns $x] [microns $y]] -force_to_die_boundary
    incr placed_over
  } elseif {[regexp {^up_} $name]} {
    lappend column_ports(top) $name
  } else {
    lappend column_ports(bottom) $name
  }
}
set column_region [format %.3f-%.3f [microns $column_left] [microns $column_right]]
set_io_pin_constraint -pin_names $column_ports(bottom) -region bottom:$column_region
set_io_pin_constraint -pin_names $column_ports(top) -region top:$column_region
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.16

# Figures
set column_taps 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box xMin] >= $column_left && [$box xMax] <= $column_right} {
    incr column_taps
  }
}
set column_area [expr {[microns $column_width] * [microns $die_height]}]
set lines {}
lappend lines [format "die %.3f x %.3f um, aspect %.2f" [microns $die_width] [microns $die_height] \
  [expr {double($die_width) / $die_height}]]
lappend lines [format "slice %.3f x %.3f um at x %s" [microns $slice_width] [microns $slice_height] \
  [lmap index {0 1 2 3} {format %.3f [microns $slice_x($index)]}]]
lappend lines [format "column %.3f x %.3f um from x %.3f, strips %.3f um" [microns $column_width] \
  [microns $die_height] [microns $column_left] \
  [microns [expr {($column_width - 2 * $record_width - 2 * $child_width) / 2}]]]
set gaps [list [expr {$slice_x(1) - $slice_width}] [expr {$column_left - $slice_x(1) - $slice_width}] \
  [expr {$slice_x(2) - $column_right}] [expr {$slice_x(3) - $slice_x(2) - $slice_width}]]
lappend lines "channels [lmap gap $gaps {format %.3f [microns $gap]}] um"
lappend lines [format "own cells %d, %.1f um2 with scan flops; macros %.1f um2; column utilisation %.1f%%" \
  $own_cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area + $column_taps * $tap_area) / $column_area}]]
lappend lines "ports over slice pins $placed_over, on the column [llength $column_ports(bottom)] south and [llength $column_ports(top)] north"
puts [join $lines \n]
file mkdir $::env(REPORTS)
set file [open $::env(REPORTS)/floorplan.txt w]
puts $file [join $lines \n]
close $file

save_stage $::env(STAGE_OUT)
