# Slice floorplan: outline from the synthesised area, macros, pins and taps
source flow/common/kit.tcl
set_thread_count 4

read_kit
read_verilog $::env(NETLIST)
link_design mre_slice
read_checked_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [block]
set db [ord::get_db]
foreach library [$db getLibs] {
  if {[set site [$library findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Outline. The height is shared with the top's column. The plan's 147 um gave a die
# of 3.5:1 once the first synthesis set the slice and column areas, so the slices
# stand 160 um high, which brings the die near 3:1. The width follows from the cell
# and macro area at 52% utilisation. Flops count at the area
# of their scan twins, since they are swapped before placement. The core starts
# 2.16 um in, on the macros' grid below.
set utilisation 0.52
set die_height 160.0
set margin 2.16
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_distance 25.0

set cell_area 0.0
set synth_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set synth_area [expr {$synth_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set core_height [expr {floor(($die_height - 2 * $margin) / $row_height) * $row_height}]
set rows [expr {round($core_height / $row_height)}]
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
set core_width [expr {($cell_area + $macro_area) / $utilisation / $core_height}]
set taps [expr {$rows * (2 + $core_width / (2 * $tap_distance))}]
set core_width [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilisation / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Macros. Their signal pins lie on one M4 edge at 0.048 um track pitch, so each macro
# stands on a 2.16 um grid in y (rows and M4 tracks both) and on the site grid in x.
proc macros_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}
proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
set macro_step 2.16

# Descriptor queue at the south-west corner, pins facing east
set queue [macros_of fakeregfile_128x64]
if {[llength $queue] != 1} {
  error "expected one queue regfile, found [llength $queue]"
}
set queue_height [microns [[$queue getMaster] getHeight]]
place_at $queue $core_left $core_bottom MY

# Group table banks. The bank is read from the wrapper's instance name, so that
# bank 0 (group[0] = 0) stands west and bank 1 east whatever order synthesis gives.
set banks [dict create]
foreach inst [macros_of fakeram_256x128] {
  if {![regexp {bank\D{0,3}(\d)} [$inst getName] -> index]} {
    error "no bank number in [$inst getName]"
  }
  dict set banks $index $inst
}
if {[lsort [dict keys $banks]] ne {0 1}} {
  error "expected banks 0 and 1, found [dict keys $banks]"
}
set bank_width [microns [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [microns [[[dict get $banks 0] getMaster] getHeight]]

# Bank 0 sits on top of the queue. Bank 1 sits lower, so that the band north of it
# holds the side ports on M4 at two tracks each, with 10% to spare.
set side_ports {}
set north_ports {}
set south_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(tok|cfg|tbl|rel)_} $name]} {
    lappend side_ports $name
  } elseif {[regexp {^copy_} $name]} {
    lappend north_ports $name
  } else {
    lappend south_ports $name
  }
}
set side_band [expr {[llength $side_ports] * 2 * 0.048 * 1.1}]

set bank0_y [expr {ceil(($core_bottom + $queue_height) / $macro_step) * $macro_step}]
set bank1_y [expr {floor(($core_top - $side_band - $bank_height) / $macro_step) * $macro_step}]
set bank1_y [expr {min($bank1_y, $bank0_y)}]
set bank1_y [expr {max($bank1_y, ceil($core_bottom / $macro_step) * $macro_step)}]
set bank1_x [expr {floor(($core_right - $bank_width) / $site_width) * $site_width}]
place_at [dict get $banks 0] $core_left $bank0_y MY
place_at [dict get $banks 1] $bank1_x $bank1_y R0

# Keep-outs. Rows are cut for 4.32 um in front of each macro's pin edge, so that the
# read bits escape on M2 to M5 with no rails or cells in the way; the other edges lie
# on the core boundary.
set pin_halo 4.32
set row_halo 0.54
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $pin_halo -halo_width_y $row_halo

# Whitespace for the source-pruning ECO, which lands after the bank-select mux in
# the middle of the slice: 150 gates and 8 scan flops, about 30 um2, at under a
# third of the room. It is a hard strip down the middle at the banks' height, so
# the mux and the read register are placed on both sides of it. The ECO must
# delete the blockage before it places its gates, or legalising pushes them out.
set reserve 100.0
set middle [expr {($core_left + $bank_width + $bank1_x) / 2}]
set overlap_bottom [expr {max($bank0_y, $bank1_y)}]
set overlap_top [expr {min($bank0_y, $bank1_y) + $bank_height}]
set strip [expr {ceil($reserve / ($overlap_top - $overlap_bottom) / $site_width) * $site_width}]
set strip_left [expr {floor(($middle - $strip / 2 - $core_left) / $site_width) * $site_width + $core_left}]
create_blockage -region [list $strip_left $overlap_bottom [expr {$strip_left + $strip}] $overlap_top]

# Pins: crossbar ports on the south and north edges on M5, side ports on the east
# edge on M4 in the band north of bank 1.
set side_bottom [expr {$bank1_y + $bank_height + $row_halo}]
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $side_ports -region right:[format %.3f $side_bottom]-[format %.3f [microns [[$block getDieArea] yMax]]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.16

# Figures
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr tap_count
  }
}
set core_area [expr {$core_width * $core_height}]
set placed_area [expr {$cell_area + $macro_area + $tap_count * $tap_area}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um (%d rows)" $die_width $die_height $core_width $core_height $rows]
puts [format "plan estimate about 80 x 147 um, so this outline is %.0f%% of its area" [expr {100 * $die_width * $die_height / (80.0 * 147.0)}]]
puts [format "cells %.1f um2 as synthesised, %.1f um2 with scan flops; macros %.1f um2; %d taps %.1f um2" \
  $synth_area $cell_area $macro_area $tap_count [expr {$tap_count * $tap_area}]]
puts [format "utilisation %.1f%% with scan flops, %.1f%% as synthesised" \
  [expr {100 * $placed_area / $core_area}] [expr {100 * ($synth_area + $macro_area + $tap_count * $tap_area) / $core_area}]]
puts [format "bank 0 at y %.2f, bank 1 at y %.2f, side port band %.2f to %.2f um" \
  $bank0_y $bank1_y $side_bottom [microns [[$block getDieArea] yMax]]]
puts [format "whitespace strip %.3f x %.2f um at x %.3f" $strip [expr {$overlap_top - $overlap_bottom}] $strip_left]

save_stage $::env(STAGE_OUT)
