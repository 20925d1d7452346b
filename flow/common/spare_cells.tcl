# Spare cells for metal-only fixes, placed in groups beside named registers

# Grid points around a centre, nearest first, off the macros and blockages
proc spare_slots {x y count} {
  set pitch_x 3.0
  set pitch_y 1.08
  set clearance 1.0
  set obstacles {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [[block] getBlockages] {
    lappend obstacles [$blockage getBBox]
  }
  set core [[block] getCoreArea]

  set points {}
  for {set row -16} {$row <= 16} {incr row} {
    for {set column -8} {$column <= 8} {incr column} {
      set px [expr {$x + $column * $pitch_x}]
      set py [expr {$y + $row * $pitch_y}]
      if {$px - $clearance < [microns [$core xMin]] || $px + $pitch_x > [microns [$core xMax]]
          || $py - $clearance < [microns [$core yMin]] || $py + $clearance > [microns [$core yMax]]} {
        continue
      }
      set free 1
      foreach box $obstacles {
        if {$px + $pitch_x + $clearance > [microns [$box xMin]] && $px - $clearance < [microns [$box xMax]]
            && $py + $clearance > [microns [$box yMin]] && $py - $clearance < [microns [$box yMax]]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $px $py [expr {hypot($px - $x, $py - $y)}]]
      }
    }
  }
  if {[llength $points] < $count} {
    error "room for [llength $points] of $count spare cells near $x $y"
  }
  lrange [lsort -real -index 2 $points] 0 [expr {$count - 1}]
}

# GROUPS pairs a group's name with a pattern of the registers it stands beside.
# KINDS gives each kind's name, cell, count in a group and the tie cell of its
# inputs. Spares are named spare_KIND_N, numbered over the level, each with a
# tie cell spare_tie_KIND_N of its own on its left and its output left free.
# The kinds alternate, so that each spreads over its group. Returns a line for
# each group.
proc place_spare_cells {groups kinds} {
  if {[llength [get_cells -quiet spare_*]]} {
    error "the design already has spare cells"
  }

  set most [tcl::mathfunc::max {*}[lmap {kind cell count tie} $kinds {set count}]]
  set order {}
  for {set round 0} {$round < $most} {incr round} {
    foreach {kind cell count tie} $kinds {
      if {$round < $count} {
        lappend order $kind $cell $tie
      }
    }
  }

  set number [dict create]
  set lines {}
  foreach {group pattern} $groups {
    set registers [get_cells $pattern -filter "is_sequential"]
    if {![llength $registers]} {
      error "no registers match $pattern"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
      set box [[sta::sta_to_db_inst $register] getBBox]
      set sum_x [expr {$sum_x + [microns [$box xMin]] + [microns [$box dx]] / 2}]
      set sum_y [expr {$sum_y + [microns [$box yMin]] + [microns [$box dy]] / 2}]
    }
    set centre_x [expr {$sum_x / [llength $registers]}]
    set centre_y [expr {$sum_y / [llength $registers]}]

    set added [dict create]
    foreach {kind cell tie} $order slot [spare_slots $centre_x $centre_y [expr {[llength $order] / 3}]] {
      lassign $slot x y
      set index [expr {[dict exists $number $kind] ? [dict get $number $kind] : 0}]
      dict set number $kind [expr {$index + 1}]
      dict incr added $kind
      set name spare_${kind}_$index
      set tie_name spare_tie_${kind}_$index
      set tie_width [microns [[[ord::get_db] findMaster $tie] getWidth]]
      place_inst -name $name -cell $cell -location [list $x $y]
      place_inst -name $tie_name -cell $tie -location [list [expr {$x - $tie_width}] $y]
      make_net ${name}_in
      connect_pin ${name}_in [get_full_name [get_pins -of_objects [get_cells $tie_name] -filter "direction == output"]]
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        connect_pin ${name}_in [get_full_name $pin]
      }
    }
    lappend lines [format "%s: %s near (%.1f, %.1f) um, beside %d registers of %s" $group \
      [join [lmap {kind count} $added {string cat "$count $kind"}] ", "] $centre_x $centre_y [llength $registers] $pattern]
  }

  # Repair would otherwise size them or buffer their ties.
  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets spare_*_in]
  global_connect

  set spares [get_cells spare_* -filter "ref_name !~ TIE*"]
  lappend lines "[llength $spares] spare cells and [expr {[llength [get_cells spare_*]] - [llength $spares]}] tie cells"
  return $lines
}
