# Make one bad DEF from a good one: CASE names the change

source scripts/targets/report.tcl
set block [read_layout [setting GOOD_DEF] [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}]]
set db [ord::get_db]

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc route {layer} {
  set net [lindex [lmap net [$::block getNets] {if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue; set net}] 0]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint [dbu 250] [dbu 70]
  $encoder addPoint [dbu 260] [dbu 70]
  $encoder end
}

switch [setting CASE] {
  slvt_heavy {
    # Two cells in five become their SLVT twins.
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> stem]} {
        continue
      }
      set twin [$db findMaster ${stem}_ASAP7_75t_SL]
      if {$twin ne "NULL" && [incr count] % 5 < 2} {
        $inst swapMaster $twin
      }
    }
  }
  ungated {
    # One flop in six is clocked straight from the clock port.
    set clock [[$block findBTerm clk] getNet]
    set count 0
    foreach inst [$block getInsts] {
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [incr count] % 6 == 0} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $clock
      }
    }
  }
  tied_clock {
    # A flop that is no spare takes its clock from a spare flop's tie.
    set tie [[instance spare_flop_0] findITerm CLK]
    foreach inst [$block getInsts] {
      if {[regexp {^SDF} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect [$tie getNet]
        break
      }
    }
  }
  channel_wide {
    set inst [instance u_slice1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [dbu 4.0]}] $y
    $inst setPlacementStatus FIRM
  }
  slices_swapped {
    set first [instance u_slice0]
    set second [instance u_slice1]
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    foreach inst [list $first $second] x [list $x1 $x0] y [list $y1 $y0] {
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
  }
  slice_unmirrored {
    # The slice keeps its place and only turns.
    set inst [instance u_slice2]
    set left [[$inst getBBox] xMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $left - [[$inst getBBox] xMin]}] $y
    $inst setPlacementStatus FIRM
  }
  descriptor_north {
    set top [microns [[$block getDieArea] yMax]]
    place_pin -pin_name {desc_data[0]} -layer M5 -location [list 250.0 $top] -pin_size {0.024 0.084} -force_to_die_boundary
  }
  route_m6 {
    route M6
  }
  route_m8 {
    route M8
  }
  default {
    error "unknown case [setting CASE]"
  }
}

write_def [setting BAD_DEF]
