# Scan chains restitched by clock leaf once the clock tree stands

proc is_scan_flop {cell} {
  string match SDFH* [get_property $cell ref_name]
}

proc is_feedthrough {cell} {
  regexp {^(BUF|HB|INV)} [get_property $cell ref_name]
}

proc output_net {cell} {
  get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

# What NET reaches through buffers and inverters: scan inputs of flops, scan
# inputs of hard blocks and scan_out ports. Each comes as a dict with its kind,
# the object, the load of NET that leads to it, the inversions on the way and
# the buffers passed.
proc scan_reach {net {entry {}} {inversions 0} {passed {}}} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [$pin instance]
    set first [expr {$entry eq "" ? $pin : $entry}]
    set kind {}
    if {[is_feedthrough $cell]} {
      set next [output_net $cell]
      if {$next ne ""} {
        set inverting [string match INV* [get_property $cell ref_name]]
        lappend found {*}[scan_reach $next $first [expr {$inversions + $inverting}] \
          [concat $passed [list $cell]]]
      }
    } elseif {[is_scan_flop $cell] && [get_name $pin] eq "SI"} {
      set kind flop
    } elseif {[get_property $cell is_macro] && [string match scan_in* [get_name $pin]]} {
      set kind block
    }
    if {$kind ne ""} {
      lappend found [dict create kind $kind object $pin entry $first inversions $inversions passed $passed]
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    if {[string match scan_out* [get_full_name $port]]} {
      set first [expr {$entry eq "" ? $port : $entry}]
      lappend found [dict create kind port object $port entry $first inversions $inversions passed $passed]
    }
  }
  return $found
}

proc only_reach {net what} {
  set found [scan_reach $net]
  if {[llength $found] != 1} {
    set names [lmap item $found {get_full_name [dict get $item object]}]
    error "$what reaches [expr {[llength $names] ? [join $names ", "] : "no scan pin"}]"
  }
  lindex $found 0
}

# One chain from its scan_in port to scan_out of the same index: the head net,
# on which the first flop's scan input sits, the flops in order, and the tail
# pin, which carries the last flop's output towards scan_out. A chain that
# enters a hard block is that block's own and gives an empty dict.
proc walk_scan_chain {port limit} {
  set name [get_full_name $port]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} {
    error "scan input $name has no index"
  }
  set step [only_reach [get_nets -of_objects $port] $name]
  if {[dict get $step kind] eq "block"} {
    return {}
  }
  if {[dict get $step kind] ne "flop"} {
    error "chain $index holds no flop"
  }
  set head [get_nets -of_objects [dict get $step object]]
  set inversions [dict get $step inversions]
  set buffers [dict get $step passed]
  set flops {}
  while 1 {
    set flop [[dict get $step object] instance]
    if {[llength $flops] >= $limit} {
      error "chain $index does not end after $limit flops"
    }
    lappend flops $flop
    set net [output_net $flop]
    if {$net eq ""} {
      error "chain $index ends at the open output of [get_full_name $flop]"
    }
    set step [only_reach $net "[get_full_name $flop] in chain $index"]
    incr inversions [dict get $step inversions]
    lappend buffers {*}[dict get $step passed]
    switch [dict get $step kind] {
      port {
        if {[get_full_name [dict get $step object]] ne "scan_out\[$index\]"} {
          error "chain $index ends at [get_full_name [dict get $step object]]"
        }
        break
      }
      block {
        error "chain $index runs into [get_full_name [dict get $step object]]"
      }
    }
  }
  # The tail pin is the input of the first cell on the way to scan_out from
  # which each cell drives that way alone. A repair buffer on the last flop's
  # output may feed logic too, and moving its input would move that logic.
  set tail [dict get $step object]
  set path [dict get $step passed]
  for {set position [expr {[llength $path] - 1}]} {$position >= 0} {incr position -1} {
    set cell [lindex $path $position]
    set net [output_net $cell]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net]] != 1} {
      break
    }
    set tail [get_pins -of_objects $cell -filter "direction == input"]
  }
  dict create index $index head $head flops $flops tail $tail tail_is_port [expr {$tail eq [dict get $step object]}] \
    inversions $inversions buffers $buffers
}

# The level's own chains, walked in the order of their indices
proc walk_scan_chains {} {
  set limit [llength [get_cells -filter "ref_name =~ SDFH*"]]
  set ports [lsort -integer -index 0 [lmap port [get_ports scan_in*] {
    list [regsub {^scan_in\[(\d+)\]$} [get_full_name $port] {\1}] $port
  }]]
  set chains {}
  foreach item $ports {
    set chain [walk_scan_chain [lindex $item 1] $limit]
    if {[llength $chain]} {
      lappend chains $chain
    }
  }
  return $chains
}

proc flop_names {chain} {
  lmap flop [dict get $chain flops] {get_full_name $flop}
}

# Clock tree

# The clock cell that drives PIN as {cell CELL}, or the clock port as {port PORT}
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    error "no clock at [get_full_name $pin]"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    return [list cell [$driver instance]]
  }
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $port] == 1} {
    return [list port $port]
  }
  error "clock net [get_full_name $net] has no single driver"
}

proc clock_input {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] > 1} {
    set inputs [get_pins -of_objects $cell -filter "name == CLK"]
  }
  if {[llength $inputs] != 1} {
    error "no clock input on [get_full_name $cell]"
  }
  return $inputs
}

proc flop_leaf {flop} {
  get_full_name [lindex [clock_driver [get_pins -of_objects $flop -filter "name == CLK"]] 1]
}

# The tree above the chains' flops, keyed by cell name, each node with its
# parent, children and own flops. The clock port is the root.
proc clock_tree {chains} {
  set tree [dict create]
  foreach chain $chains {
    foreach flop [dict get $chain flops] {
      lassign [clock_driver [get_pins -of_objects $flop -filter "name == CLK"]] kind node
      set name [get_full_name $node]
      dict set tree $name flops [concat [dict_value $tree $name flops] [list [get_full_name $flop]]]
      while {![dict exists $tree $name parent]} {
        if {$kind eq "port"} {
          dict set tree $name parent {}
          break
        }
        lassign [clock_driver [clock_input $node]] kind node
        set parent [get_full_name $node]
        dict set tree $name parent $parent
        dict set tree $parent children [concat [dict_value $tree $parent children] [list $name]]
        set name $parent
      }
    }
  }
  return $tree
}

proc dict_value {dictionary args} {
  if {[dict exists $dictionary {*}$args]} {
    return [dict get $dictionary {*}$args]
  }
  return {}
}

# Places, in database units

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc cell_place {cell} {
  centre [[sta::sta_to_db_inst $cell] getBBox]
}

proc net_port_place {net} {
  centre [[sta::sta_to_db_port [lindex [get_ports -of_objects $net] 0]] getBBox]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Where a chain's head net is driven and where its tail pin sits
proc port_ends {chain} {
  set head [dict get $chain head]
  set driver [get_pins -quiet -of_objects $head -filter "direction == output"]
  set from [expr {[llength $driver] ? [cell_place [$driver instance]] : [net_port_place $head]}]
  set tail [dict get $chain tail]
  if {[dict get $chain tail_is_port]} {
    set to [net_port_place [get_nets -of_objects $tail]]
  } else {
    set to [cell_place [$tail instance]]
  }
  list $from $to
}

# Every node's centre, the mean place of the flops below it
proc node_centres {node} {
  global scan_tree scan_places
  set x 0
  set y 0
  set count 0
  foreach flop [dict_value $scan_tree $node flops] {
    lassign [dict get $scan_places $flop] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
    incr count
  }
  foreach child [dict_value $scan_tree $node children] {
    lassign [node_centres $child] child_x child_y child_count
    incr x $child_x
    incr y $child_y
    incr count $child_count
  }
  dict set scan_tree $node centre [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
  list $x $y $count
}

# Index of the place in PLACES nearest to POINT
proc nearest {point places} {
  set best 0
  set best_distance {}
  set index 0
  foreach place $places {
    set gap [distance $point $place]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
    incr index
  }
  return $best
}

# Depth first through the tree from where the tour stands. At each node the
# nearest item comes next, either a child's subtree by its centre or the node's
# own flops, which are then taken nearest first.
proc leaf_tour {node point_name} {
  global scan_tree scan_places
  upvar $point_name point
  set items [dict_value $scan_tree $node children]
  if {[llength [dict_value $scan_tree $node flops]]} {
    lappend items {}
  }
  set tour {}
  while {[llength $items]} {
    set places [lmap item $items {dict get $scan_tree [expr {$item eq "" ? $node : $item}] centre}]
    set index [nearest $point $places]
    set item [lindex $items $index]
    set items [lreplace $items $index $index]
    if {$item ne ""} {
      lappend tour {*}[leaf_tour $item point]
      continue
    }
    set flops [dict get $scan_tree $node flops]
    while {[llength $flops]} {
      set index [nearest $point [lmap flop $flops {dict get $scan_places $flop}]]
      set point [dict get $scan_places [lindex $flops $index]]
      lappend tour [lindex $flops $index]
      set flops [lreplace $flops $index $index]
    }
  }
  return $tour
}

proc permutations {items} {
  if {[llength $items] < 2} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# Hops, hops between two leaves, and the scan wire in um from the head's driver
# through the flops to the tail pin
proc hop_figures {flops ends} {
  global scan_leaf scan_places
  set cross 0
  set wire 0
  set point [lindex $ends 0]
  set previous {}
  foreach flop $flops {
    if {$previous ne "" && [dict get $scan_leaf $flop] ne [dict get $scan_leaf $previous]} {
      incr cross
    }
    set place [dict get $scan_places $flop]
    incr wire [distance $point $place]
    set point $place
    set previous $flop
  }
  incr wire [distance $point [lindex $ends 1]]
  list [expr {[llength $flops] - 1}] $cross [microns $wire]
}

# Faults of chains whose flops should stand in leaf order: a leaf in more than
# one run of a chain, or in more than two chains
proc leaf_order_faults {chains} {
  set faults {}
  set chains_of [dict create]
  foreach chain $chains {
    set index [dict get $chain index]
    set seen [dict create]
    set previous {}
    foreach flop [dict get $chain flops] {
      set leaf [flop_leaf $flop]
      if {$leaf ne $previous} {
        if {[dict exists $seen $leaf]} {
          lappend faults "leaf $leaf is split within chain $index"
        }
        dict set seen $leaf 1
        dict lappend chains_of $leaf $index
      }
      set previous $leaf
    }
  }
  dict for {leaf indices} $chains_of {
    if {[llength [lsort -unique $indices]] > 2} {
      lappend faults "leaf $leaf spans chains [join [lsort -unique -integer $indices] ", "]"
    }
  }
  return $faults
}

# Buffers that fed scan inputs alone and now drive nothing go, with their nets.
# A buffer is known by its name once others may have gone.
proc remove_idle_buffers {buffers} {
  set removed [dict create]
  set left [lmap cell $buffers {list [get_full_name $cell] $cell}]
  while {[llength $left]} {
    set next {}
    foreach item $left {
      lassign $item name cell
      if {[dict exists $removed $name]} {
        continue
      }
      set net [output_net $cell]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net]]} {
        continue
      }
      set feed [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
      dict set removed $name 1
      delete_instance $cell
      if {$net ne ""} {
        delete_net $net
      }
      set driver [get_pins -quiet -of_objects $feed -filter "direction == output"]
      if {[llength $driver] == 1 && [is_feedthrough [$driver instance]]} {
        lappend next [list [get_full_name [$driver instance]] [$driver instance]]
      }
    }
    set left $next
  }
  dict size $removed
}

# Cuts the tour into the chains' lengths. The chains' order along the tour and
# each piece's direction are those with the least wire to the chains' ends.
proc cut_tour {tour lengths ends} {
  global scan_places
  set best {}
  foreach order [permutations [dict keys $lengths]] {
    set first 0
    set cost 0
    set pieces [dict create]
    foreach index $order {
      set length [dict get $lengths $index]
      set piece [lrange $tour $first [expr {$first + $length - 1}]]
      incr first $length
      lassign [dict get $ends $index] from to
      set head_place [dict get $scan_places [lindex $piece 0]]
      set tail_place [dict get $scan_places [lindex $piece end]]
      set forward [expr {[distance $from $head_place] + [distance $tail_place $to]}]
      set backward [expr {[distance $from $tail_place] + [distance $head_place $to]}]
      if {$backward < $forward} {
        set piece [lreverse $piece]
      }
      incr cost [expr {min($forward, $backward)}]
      dict set pieces $index $piece
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $pieces]
    }
  }
  lindex $best 1
}

# Each scan input moves to the output of the flop before it in PIECE, the first
# one to the head net, and the tail pin moves to the last flop's output.
proc rewire_chain {chain piece cells} {
  set previous [dict get $chain head]
  foreach name $piece {
    set cell [dict get $cells $name]
    set pin [get_pins -of_objects $cell -filter "name == SI"]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne $previous} {
      if {$net ne ""} {
        disconnect_pin $net $pin
      }
      connect_pin $previous $pin
    }
    set previous [output_net $cell]
  }
  set tail [dict get $chain tail]
  set net [get_nets -of_objects $tail]
  if {$net ne $previous} {
    if {[dict get $chain tail_is_port]} {
      error "chain [dict get $chain index] ends on its port without a buffer, which stays"
    }
    disconnect_pin $net $tail
    connect_pin $previous $tail
  }
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

# The stitch stage orders the chains by location before there is a tree, so
# hold repair pays for the skew of every hop between two leaves with delay
# cells. Here the flops of one leaf follow each other, and the leaves follow the
# tree, so that siblings under one parent are neighbours too. Every chain keeps
# its length, its ports and the port buffers at its ends.
proc restitch_scan_chains {reports} {
  global scan_tree scan_places scan_leaf
  set chains [walk_scan_chains]
  if {![llength $chains]} {
    error "no scan chain of this level's own"
  }

  # flops, leaves and the tree above them
  set scan_places [dict create]
  set cells [dict create]
  foreach chain $chains {
    foreach flop [dict get $chain flops] {
      dict set scan_places [get_full_name $flop] [cell_place $flop]
      dict set cells [get_full_name $flop] $flop
    }
  }
  set scan_tree [clock_tree $chains]
  set scan_leaf [dict create]
  set roots {}
  dict for {node fields} $scan_tree {
    foreach flop [dict_value $fields flops] {
      dict set scan_leaf $flop $node
    }
    if {[dict get $fields parent] eq ""} {
      lappend roots $node
    }
  }
  if {[llength $roots] != 1} {
    error "the chains' flops hang on [llength $roots] clock roots: [join $roots ", "]"
  }
  node_centres [lindex $roots 0]

  # one tour through the tree from the middle of the chains' ends, cut into chains
  set lengths [dict create]
  set ends [dict create]
  set before [dict create]
  foreach chain $chains {
    set index [dict get $chain index]
    dict set lengths $index [llength [dict get $chain flops]]
    dict set ends $index [port_ends $chain]
    dict set before $index [hop_figures [flop_names $chain] [dict get $ends $index]]
  }
  set points [concat {*}[dict values $ends]]
  set start [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  set tour [leaf_tour [lindex $roots 0] start]
  if {[llength $tour] != [dict size $scan_places]} {
    error "the tour holds [llength $tour] of the chains' [dict size $scan_places] flops"
  }
  set pieces [cut_tour $tour $lengths $ends]

  # rewiring
  foreach chain $chains {
    rewire_chain $chain [dict get $pieces [dict get $chain index]] $cells
  }
  set removed [remove_idle_buffers [concat {*}[lmap chain $chains {dict get $chain buffers}]]]

  # the chains as they now stand
  set after [walk_scan_chains]
  set faults {}
  if {[llength $after] != [llength $chains]} {
    lappend faults "[llength $after] chains after restitching, [llength $chains] before"
  }
  foreach chain $after old $chains {
    set index [dict get $chain index]
    if {$index ne [dict get $old index] || [flop_names $chain] ne [dict get $pieces $index]} {
      lappend faults "chain $index is not as planned"
    } elseif {[dict get $chain inversions] != [dict get $old inversions]} {
      lappend faults "chain $index changed its polarity"
    }
  }
  lappend faults {*}[leaf_order_faults $after]
  if {[llength $faults]} {
    error "scan restitch: [join [lrange $faults 0 9] "; "]"
  }

  # Hops before and after, and the chain table that the scan shift test reads
  set lines [list [format "%d flops in %d chains, on %d clock leaves; %d buffers that fed scan inputs alone removed" \
    [dict size $scan_places] [llength $after] [llength [lsort -unique [dict values $scan_leaf]]] $removed] ""]
  lappend lines [format "%-6s %-7s %-14s %5s %18s %17s %15s %14s" chain length polarity hops \
    "cross-leaf before" "cross-leaf after" "wire um before" "wire um after"]
  set chain_lines [list [format "%-6s %-7s %-14s %s" chain length polarity "first and last flop"]]
  set totals {0 0 0 0 0.0 0.0}
  foreach chain $after {
    set index [dict get $chain index]
    set names [flop_names $chain]
    lassign [dict get $before $index] hops cross_before wire_before
    lassign [hop_figures $names [dict get $ends $index]] - cross_after wire_after
    set length [llength $names]
    set polarity [expr {($length + [dict get $chain inversions]) % 2 ? "inverting" : "non-inverting"}]
    set figures [list $length $hops $cross_before $cross_after $wire_before $wire_after]
    lappend lines [format "%-6d %-7d %-14s %5d %18d %17d %15.1f %14.1f" $index $length $polarity \
      {*}[lrange $figures 1 end]]
    lappend chain_lines [format "%-6d %-7d %-14s %s %s" $index $length $polarity [lindex $names 0] [lindex $names end]]
    set totals [lmap total $totals value $figures {expr {$total + $value}}]
  }
  lappend lines [format "%-6s %-7d %-14s %5d %18d %17d %15.1f %14.1f" all [lindex $totals 0] {} \
    {*}[lrange $totals 1 end]]
  file mkdir $reports
  write_lines $reports/scan_leaves.txt $lines
  write_lines $reports/scan_chains.txt $chain_lines
  puts [join $lines \n]
}
