# Apply one bad-input case to a copy of the placed slice's DEF

set platform $::env(PLATFORM_DIR)
read_lef [glob $platform/lef/asap7_tech_1x_*.lef]
foreach vt {L R SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc bank {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"
        && [regexp {bank\D{0,3}(\d)} [$inst getName] -> found] && $found == $index} {
      return $inst
    }
  }
  error "no bank $index"
}

# The next scan flop from a net, through buffers and inverters
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Flops of one chain in order, from its scan input
proc chain_flops {chain count} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[llength $flops] < $count} {
    set flop [next_flop $net]
    if {$flop eq ""} {
      error "chain $chain ends after [llength $flops] flops"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

source $::env(CASE)

write_def $::env(BAD_DEF)
