# Source-pruning ECO on the routed base slice
source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 4

# SS for setup, FF and TT for hold
set corners {ss tt ff}
define_corners {*}$corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set_routing_layers -signal M1-M5 -clock M4-M5
set_global_routing_layer_adjustment M1 1.0
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M4 0.10

set reports $::env(REPORTS)
file mkdir $reports
set block [block]

# cell kinds
proc family {master} {
  if {[regexp {^(.*?)x[0-9p]+[a-z]*_ASAP7} $master -> name]} {
    if {$name eq "CKINVDC"} {
      return INV
    }
    if {[string match HB* $name]} {
      return BUF
    }
    return $name
  }
  return $master
}

proc is_state {master} {
  expr {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master] || $master in $::macro_masters}
}

proc is_output {master pin} {
  expr {$pin in {Y QN Q CON SN GCLK H L} || [string match rd_out* $pin]}
}

# Pins of one group are interchangeable, and so are whole groups of an AO or OA
# gate. Other gates keep their pin order.
proc gate_key {family inputs} {
  if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$} $family]} {
    return [list $family [lsort [dict values $inputs]]]
  }
  if {[regexp {^(AO|OA|AOI|OAI)\d+$} $family]} {
    set groups {}
    foreach pin [lsort [dict keys $inputs]] {
      dict lappend groups [string index $pin 0] [dict get $inputs $pin]
    }
    set sorted {}
    foreach members [dict values $groups] {
      lappend sorted [lsort $members]
    }
    return [list $family [lsort $sorted]]
  }
  return [list $family [lsort -stride 2 -index 0 $inputs]]
}

# Names are compared without the escapes that the database keeps.
proc plain {name} {
  string map {\\ {}} $name
}

# routed database
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [plain [$inst getName]] $inst
}

# A signal is {kind source parity}: kind is port, const, state (a register,
# clock gate or macro pin) or gate (a routed gate's output).
array set old_memo {}
proc old_signal {net} {
  global old_memo
  if {$net eq "NULL"} {
    return {none {} 0}
  }
  set name [$net getName]
  if {[info exists old_memo($name)]} {
    return $old_memo($name)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set signal [list port [plain $name] 0]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    set family [family $master]
    if {$family eq "BUF"} {
      set signal [old_signal [[$inst findITerm A] getNet]]
    } elseif {$family eq "INV"} {
      lassign [old_signal [[$inst findITerm A] getNet]] kind source parity
      set signal [list $kind $source [expr {1 - $parity}]]
    } elseif {$family in {TIEHI TIELO}} {
      set signal [list const $family 0]
    } elseif {[is_state $master]} {
      set signal [list state [plain [$inst getName]]/$pin 0]
    } else {
      set signal [list gate [plain [$inst getName]]/$pin 0]
    }
  }
  set old_memo($name) $signal
  return $signal
}

# Every routed net by its signal, and every routed gate by its function and inputs
set nets_of {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict lappend nets_of [old_signal $net] $net
}
set gates_by_key {}
dict for {name inst} $old_insts {
  set master [[$inst getMaster] getName]
  set family [family $master]
  if {[is_state $master] || $family in {BUF INV TIEHI TIELO}} {
    continue
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    } else {
      dict set inputs [[$iterm getMTerm] getName] [old_signal [$iterm getNet]]
    }
  }
  if {$outputs} {
    dict set gates_by_key [gate_key $family $inputs] $name
  }
}

# revision's netlist, one cell statement after another
set new_cells {}
set new_driver {}
set file [open $::env(ECO_NETLIST)]
set cell ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s*\($} $line -> master name]} {
    set cell $name
    set pins {}
  } elseif {$cell ne "" && [regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin net]} {
    if {[regexp {^\{(.*)\}$} [string trim $net] -> bits]} {
      set bits [lreverse [split [string map {" " ""} $bits] ,]]
      for {set i 0} {$i < [llength $bits]} {incr i} {
        dict set pins "$pin\[$i\]" [plain [lindex $bits $i]]
      }
    } elseif {[string trim $net] ne ""} {
      dict set pins $pin [plain [string trim $net]]
    }
  } elseif {$cell ne "" && [regexp {^\s*\);} $line]} {
    dict set new_cells $cell [list $master $pins]
    dict for {pin net} $pins {
      if {[is_output $master $pin]} {
        dict set new_driver $net [list $cell $pin]
      }
    }
    set cell ""
  }
}
close $file

# The same signal form for the revision's nets. A gate whose function and
# inputs the routed design has is that gate, and any other is new.
array set new_memo {}
proc new_signal {net} {
  global new_memo new_driver new_cells gates_by_key
  if {[info exists new_memo($net)]} {
    return $new_memo($net)
  }
  if {$net in {1'b0 1'b1}} {
    set signal [list const [expr {$net eq "1'b1" ? "TIEHI" : "TIELO"}] 0]
  } elseif {![dict exists $new_driver $net]} {
    set signal [list port $net 0]
  } else {
    lassign [dict get $new_driver $net] cell pin
    lassign [dict get $new_cells $cell] master pins
    set family [family $master]
    if {$family in {BUF INV}} {
      lassign [new_signal [dict get $pins A]] kind source parity
      if {$kind eq "new"} {
        set signal [list new $cell 0]
      } else {
        set signal [list $kind $source [expr {$family eq "INV" ? 1 - $parity : $parity}]]
      }
    } elseif {$family in {TIEHI TIELO}} {
      set signal [list const $family 0]
    } elseif {[is_state $master]} {
      set signal [list state $cell/$pin 0]
    } else {
      set inputs {}
      set fresh 0
      dict for {input input_net} $pins {
        if {![is_output $master $input]} {
          set input_signal [new_signal $input_net]
          dict set inputs $input $input_signal
          if {[lindex $input_signal 0] eq "new"} {
            set fresh 1
          }
        }
      }
      set key [gate_key $family $inputs]
      if {!$fresh && [dict exists $gates_by_key $key]} {
        set signal [list gate [dict get $gates_by_key $key]/$pin 0]
      } else {
        set signal [list new $cell 0]
      }
    }
  }
  set new_memo($net) $signal
  return $signal
}

# Routed net for a signal, made where it is missing
set added {}
set touched {}
set count 0
proc new_net {} {
  global block count
  incr count
  odb::dbNet_create $block prune_eco_net_$count
}

proc add_cell {master_name} {
  global block count added
  incr count
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master prune_eco_$count]
  lappend added $inst
  return $inst
}

proc connect {inst pin net} {
  global touched
  [$inst findITerm $pin] connect $net
  dict set touched [$net getName] 1
}

array set made {}
proc realize {net} {
  global made nets_of new_cells new_driver
  set signal [new_signal $net]
  if {[info exists made($signal)]} {
    return $made($signal)
  }
  lassign $signal kind source parity
  if {$kind eq "new"} {
    lassign [dict get $new_cells $source] master pins
    set inst [add_cell $master]
    dict for {pin input_net} $pins {
      if {![is_output $master $pin]} {
        connect $inst $pin [realize $input_net]
      }
    }
    set output [new_net]
    dict for {pin output_net} $pins {
      if {[is_output $master $pin] && $output_net eq $net} {
        connect $inst $pin $output
      }
    }
    set made($signal) $output
    return $output
  }
  if {[dict exists $nets_of $signal]} {
    set made($signal) [lindex [dict get $nets_of $signal] 0]
    return $made($signal)
  }
  # the complement of a routed signal
  set true_signal [list $kind $source [expr {1 - $parity}]]
  if {![dict exists $nets_of $true_signal]} {
    error "signal $signal has no net in the routed slice"
  }
  set inverter [add_cell INVx1_ASAP7_75t_R]
  connect $inverter A [lindex [dict get $nets_of $true_signal] 0]
  set output [new_net]
  connect $inverter Y $output
  set made($signal) $output
  return $output
}

# The global router follows every change from here, and routes the changed nets
# again at the end.
global_route -start_incremental

# Registers whose next state differs, and their new cones. No tool computes a
# functional patch, so the revision's gates in front of each such input are
# copied in, but for those that the routed slice already has.
set pattern $::env(ECO_REGISTERS)
set changed {}
set freed {}
dict for {cell entry} $new_cells {
  lassign $entry master pins
  if {![string match $pattern $cell] || ![is_state $master]} {
    continue
  }
  if {![dict exists $old_insts $cell]} {
    error "register $cell is not in the routed slice, and this script adds no flops"
  }
  set inst [dict get $old_insts $cell]
  dict for {pin net} $pins {
    if {[is_output $master $pin] || $pin in {CLK clk}} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {[new_signal $net] eq [old_signal $old_net]} {
      continue
    }
    lappend changed $cell/$pin
    set target [realize $net]
    $iterm disconnect
    lappend freed [$old_net getName]
    dict set touched [$old_net getName] 1
    connect $inst $pin $target
  }
}
puts "[llength $changed] register inputs changed, [llength $added] cells added"
if {![llength $changed]} {
  error "no register matching $pattern differs from the revision's netlist"
}

# dead gates
proc has_loads {net} {
  if {[$net getBTermCount]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Nets go by name here, since a net can be destroyed while it still waits.
set removed {}
while {[llength $freed]} {
  set net [$block findNet [lindex $freed 0]]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[is_state [[$inst getMaster] getName]] || $inst in $added} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    } else {
      lappend inputs [$iterm getNet]
    }
  }
  set used 0
  foreach output $outputs {
    incr used [has_loads $output]
  }
  if {$used} {
    continue
  }
  lappend removed [plain [$inst getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    dict set touched [$input getName] 1
    lappend freed [$input getName]
  }
}
puts "[llength $removed] cells without loads removed"

# placement
# Fill comes out and the floorplan's ECO strip opens. Every cell that stays is
# locked, so that legalising moves only the new ones.
remove_fillers
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst [$inst getLocation]
    $inst setPlacementStatus LOCKED
  }
}

# Each new cell starts at the mean of the pins that it connects to, three rounds
# so that cells fed only by new cells find their place too.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set core [$block getCoreArea]
foreach inst $added {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && ($round > 0 || [$other getInst] ni $added)} {
          lassign [pin_centre $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
  }
}
detailed_placement
foreach {inst location} $placed {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach {inst location} $placed {
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
check_placement -verbose

# Only new and changed nets are routed again.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing

proc count_markers {report} {
  set signal 0
  set grid 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set others [lsearch -all -inline -not -regexp [regexp -all -inline {net:\S+} $sources] {^net:(VDD|VSS)$}]
    if {[llength $others] || ![string match *inst:* $sources]} {
      incr signal
    } else {
      incr grid
    }
  }
  close $file
  list $signal $grid
}
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -verbose 1
lassign [count_markers $reports/eco_route_drc.rpt] signal grid
if {$signal} {
  puts "$signal router markers on signal wires after the first call, routing on"
  detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -verbose 1
  lassign [count_markers $reports/eco_route_drc.rpt] signal grid
}
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

# summary
set flops 0
set masters {}
foreach inst $added {
  set master [[$inst getMaster] getName]
  dict incr masters $master
  if {[is_state $master]} {
    incr flops
  }
}
set lines [list "register inputs changed: [llength $changed]" \
  "cells added: [llength $added], of them flops: $flops" \
  "cells removed: [llength $removed]" \
  "cells moved: $moved" \
  "nets routed again: [dict size $touched]" \
  "router markers: $signal on signal wires, $grid between the supply grid and a macro" \
  "antenna violations: $antennas (the technology LEF states no antenna rules)"]
dict for {master number} $masters {
  lappend lines "  $master: $number"
}
puts [join $lines \n]
set file [open $reports/eco.txt w]
puts $file [join $lines \n]
close $file

# Removed cells, one a line, for the revision's frozen placement check
set file [open $reports/eco_removed.txt w]
foreach name [lsort -dictionary $removed] {
  puts $file $name
}
close $file

save_stage $::env(STAGE_OUT)

if {$signal} {
  stop_on_faults "ECO route" [list "$signal router markers on signal wires, listed in $reports/eco_route_drc.rpt"]
}
