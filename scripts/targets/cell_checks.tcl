# Vt mix and clock gating of one level, from its DEF

source [file join [file dirname [info script]] report.tcl]

set def_file [setting CELLS_DEF]
set extra_lefs [expr {[info exists ::env(CELLS_LEFS)] ? $::env(CELLS_LEFS) : {}}]
set slvt_limit 35.0
set gated_least 90.0
set clock_port clk

check design_read "one level's DEF" {
  set block [read_layout $def_file $extra_lefs]
  set level [$block getName]
  list 1 "$level from $def_file, [llength [$block getInsts]] instances"
}
if {![info exists level]} {
  finish
}

# Standard cells are the core cells that hold logic. Fill and decap (CORE SPACER),
# taps (CORE WELLTAP), end caps, macros and hardened blocks are left out.
set excluded_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

# Spare cells and their ties (spare_*) count as standard cells here, since
# they stay in the layout whether or not a fix uses them.
check slvt_share_$level "at most $slvt_limit% of standard cells" {
  set cells 0
  set slvt 0
  set spares 0
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in $excluded_types} {
      incr left_out
      continue
    }
    incr cells
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [percent $slvt $cells]
  list [expr {$share <= $slvt_limit}] \
    [format "%.1f%% (%d SLVT of %d standard cells, %d of them spare and tie cells; %d fill, decap, tap and macro instances left out)" \
      $share $slvt $cells $spares $left_out]
}

# Each flop's clock is traced back through buffers and inverters. It is gated
# when the trace ends at a clock gate's output, and ungated when it ends at the
# clock port.
proc is_flop {master} {
  regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]
}
proc is_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend drivers "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return "net [$net getName] with [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {[string match "port *" $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      return gate
    }
    if {![is_repeater $master]} {
      return "[$master getName] [$inst getName]"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "open input of [$inst getName]"
    }
    set net [$input getNet]
  }
  return "no source within 64 buffers"
}

# A spare flop whose clock is tied low (spare_*, clock from a TIELO) has no
# clock to gate, so it is counted apart and left out of the share. A spare
# that a fix has put on the clock counts like any flop.
check gated_flops_$level "at least $gated_least% of flops, unused spares aside" {
  set flops 0
  set gated 0
  set ungated 0
  set spares 0
  set other {}
  foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      incr flops
      lappend other "[$inst getName] (open clock)"
      continue
    }
    set source [clock_source [$pin getNet]]
    if {[string match spare_* [$inst getName]] && [string match TIELO* $source]} {
      incr spares
      continue
    }
    incr flops
    if {$source eq "gate"} {
      incr gated
    } elseif {$source eq "port $clock_port"} {
      incr ungated
    } else {
      lappend other "[$inst getName] ($source)"
    }
  }
  set share [percent $gated $flops]
  set text [format "%.1f%% (%d of %d flops behind a clock gate, %d straight from %s, %d spare flops with the clock tied low left out" \
    $share $gated $flops $ungated $clock_port $spares]
  if {[llength $other]} {
    append text ", [llength $other] from elsewhere: [examples $other]"
  }
  append text ")"
  list [expr {$share >= $gated_least && ![llength $other]}] $text
}

finish
