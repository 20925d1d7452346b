# Bump sites on the top's M9 mesh

# Each rail has a bump every PITCH um in x and y, and the two rails alternate
# every half pitch along a row, centred on the die. A bump lands on the M9 strap
# of its net nearest its place. Returns {net left right y} for each bump, in
# database units, with the strap's edges as left and right.
proc bump_sites {pitch pad} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set columns [expr {int(floor(($die_width - $pad - $pitch / 2) / $pitch)) + 1}]
  set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
  set first_x [expr {($die_width - ($columns - 1) * $pitch - $pitch / 2) / 2}]
  set first_y [expr {($die_height - ($rows - 1) * $pitch) / 2}]
  set top_layer [[ord::get_db_tech] findLayer M9]

  set sites {}
  foreach net_name {VDD VSS} shift {0 0.5} {
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] eq $top_layer && ![$box isVia]} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
    if {![llength $straps]} {
      error "no M9 straps on $net_name"
    }
    set straps [lsort -unique -index 0 -integer $straps]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [ord::microns_to_dbu [expr {$first_x + ($column + $shift) * $pitch}]]
        set y [ord::microns_to_dbu [expr {$first_y + $row * $pitch}]]
        set best {}
        foreach strap $straps {
          set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $x)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance {*}$strap]
          }
        }
        lappend sites [list $net_name {*}[lrange $best 1 2] $y]
      }
    }
  }
  return $sites
}

# Five feed points along the strap under each pad, {net x y} in microns
proc feed_points {sites pad} {
  set points {}
  foreach site $sites {
    lassign $site net_name left right y
    set x [ord::dbu_to_microns [expr {($left + $right) / 2}]]
    for {set step -2} {$step <= 2} {incr step} {
      lappend points [list $net_name $x [expr {[ord::dbu_to_microns $y] + $step * $pad / 5}]]
    }
  }
  return $points
}
