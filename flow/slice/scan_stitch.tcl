# Eight scan chains stitched by placement, scan_en to every SE and clock-gate test pin
source flow/common/kit.tcl
set_thread_count 4

open_stage $::env(STAGE_IN)

set block [block]
set chain_count 8
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [[block] makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_buffer {name place} {
  global buffer_master
  set buffer [odb::dbInst_create [block] $buffer_master $name]
  $buffer setLocation {*}[centre $place]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Every port keeps a buffer of its own. An input's loads join the net behind its
# buffer, which is made here where the port had no loads before.
proc input_side {port} {
  set net [port_net $port]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [output_net [[lindex $loads 0] getInst] Y]
  }
  if {[llength $loads]} {
    return $net
  }
  set buffer [new_buffer "[string map {[ _ ] {}} $port]_buffer" [[block] findBTerm $port]]
  [$buffer findITerm A] connect $net
  return [output_net $buffer Y]
}

# The buffer that drives an output, with its input freed. A tie cell that held the
# port low gives way to a new buffer.
proc output_buffer {port} {
  set net [port_net $port]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[is_buffer $driver]} {
      [$driver findITerm A] disconnect
      return $driver
    }
    $iterm disconnect
  }
  set buffer [new_buffer "[string map {[ _ ] {}} $port]_buffer" [[block] findBTerm $port]]
  [$buffer findITerm Y] connect $net
  return $buffer
}

# True where the pin is already fed from the scan_en port through buffers alone, as
# are the test pins of the clock gates that the RTL places.
proc from_scan_en {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[[block] findBTerm scan_en] in [$net getBTerms]} {
      return 1
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# scan enable to every scan flop and clock gate
set scan_en [input_side scan_en]
set flops {}
set joined 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops [list $inst {*}[centre $inst]]
  } elseif {[string match ICG* $master]} {
    incr gates
  } else {
    continue
  }
  if {![from_scan_en [$inst findITerm SE]]} {
    join_pin $inst SE $scan_en
    incr joined
  }
}
set flop_count [llength $flops]
puts "scan_en joined to $joined SE pins, now reaching $flop_count scan flops and $gates clock gates"

# Chains by location: the flops are cut into eight strips of equal count from west
# to east. Each chain runs north up the west half of its strip and back south down
# the east half, so that it starts and ends near the south edge where the scan pins
# are.
set flops [lsort -integer -index 1 $flops]
set strips {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set first [expr {$strip * $flop_count / $chain_count}]
  set last [expr {($strip + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $flops $first $last]
  set half [expr {[llength $members] / 2}]
  set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
  lappend strips [concat $up $down]
}

# The strip order from west to east follows the scan_in pins' order along the edge.
set pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box [$bterm getBBox]
  lappend pins [list $chain [$box xMin]]
}
set pins [lsort -integer -index 1 $pins]

# SDFH has only QN, so every flop inverts the shifted data. A chain of odd length
# delivers the complement of what entered it.
set lines [list [format "%-6s %-7s %-14s %s" chain length polarity "first and last flop"]]
foreach strip $strips pin $pins {
  set chain [lindex $pin 0]
  set previous [input_side "scan_in\[$chain\]"]
  foreach flop $strip {
    set inst [lindex $flop 0]
    join_pin $inst SI $previous
    set previous [output_net $inst QN]
  }

  [[output_buffer "scan_out\[$chain\]"] findITerm A] connect $previous

  set length [llength $strip]
  set polarity [expr {$length % 2 ? "inverting" : "non-inverting"}]
  lappend lines [format "%-6d %-7d %-14s %s %s" $chain $length $polarity \
    [[lindex $strip 0 0] getName] [[lindex $strip end 0] getName]]
}
file mkdir $::env(REPORTS)
set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Tie cells whose outputs now drive nothing go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}

global_connect

save_stage $::env(STAGE_OUT)
