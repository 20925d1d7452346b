# Faults that stop a placed stage

# Returns one line for each fault. Before the chains are stitched, the scan flops'
# SE and SI pins are open and so unconstrained; they are checked after stitching.
# Before legalisation, cells stand off their rows, so only the grid's own shapes
# and the macros' pins are checked for supply.
proc placement_faults {legal} {
  global unmatched
  set faults {}

  foreach miss $unmatched {
    lappend faults "constraint matching nothing: $miss"
  }

  if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks]} {
    lappend faults "check_setup: clocks, port delays, loops or generated clocks"
  }

  # Spare flops have their clock tied low until a metal fix takes one into use,
  # so an unused one, with its clock from a TIELO and its output free, is the
  # only register that may stand unclocked.
  with_output_to_variable report {
    check_setup -verbose -no_clock
  }
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> clock_pin]} {
      continue
    }
    set inst [[block] findInst [file dirname $clock_pin]]
    if {$inst ne "NULL" && [string match spare_* [$inst getName]] && [[$inst findITerm QN] getNet] eq "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"
          && [string match TIELO* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        continue
      }
    }
    lappend faults "unclocked register pin $clock_pin"
  }

  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints
  }
  set open_scan_pins 0
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
      continue
    }
    set inst [[block] findInst [file dirname $endpoint]]
    set pin [file tail $endpoint]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] && $pin in {SE SI}
        && [[$inst findITerm $pin] getNet] eq "NULL"} {
      incr open_scan_pins
      continue
    }
    lappend faults "unconstrained endpoint $endpoint"
  }
  if {$open_scan_pins} {
    puts "$open_scan_pins open SE and SI pins wait for the scan chains"
  }

  if {$legal && [catch {check_placement -verbose} message]} {
    lappend faults "check_placement: $message"
  }

  # macros: fixed, inside the core, on the manufacturing grid, apart
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [[block] getCoreArea]
  set macros {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }

  # supplies: every supply pin on its net, and each net joined up
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      lappend faults "check_power_grid $net: $message"
    }
  }

  return $faults
}

# Prints the faults and ends the run with exit code 1 if there are any.
proc stop_on_faults {stage faults} {
  if {![llength $faults]} {
    puts "$stage checks passed"
    return
  }
  puts "[llength $faults] faults after $stage:"
  foreach fault [lrange $faults 0 49] {
    puts "  $fault"
  }
  exit 1
}
