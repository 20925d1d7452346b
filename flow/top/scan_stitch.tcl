# Top scan chains by placement
source flow/common/kit.tcl
set_thread_count 4

read_liberty $::env(SLICE_LIB)
open_stage $::env(STAGE_IN)

set block [block]
set first_chain 32
set chain_count 4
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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flop_count [llength $flops]
puts "$flop_count scan flops in the top's own chains"

# Four strips west to east, each chain up its west half and down its east half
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

# Strips in scan_in pin order
set pins {}
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend pins [list $chain [$box xMin]]
}
set pins [lsort -integer -index 1 $pins]

# SDFH has only QN, so a chain of odd length delivers the complement of what
# entered it.
set lines [list [format "%-6s %-7s %-14s %s" chain length polarity "first and last flop"]]
foreach strip $strips pin $pins {
  set chain [lindex $pin 0]
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $strip {
    set inst [lindex $flop 0]
    join_pin $inst SI $previous
    set previous [output_net $inst QN]
  }

  # Port buffer in place of the tie cell
  set scan_out [port_net "scan_out\[$chain\]"]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
  $buffer setLocation {*}[centre [lindex $strip end 0]]
  $buffer setPlacementStatus PLACED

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

# Unused tie cells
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
