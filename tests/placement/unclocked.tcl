# The placement checks on the placed slice and on unclocked registers made from it
source flow/common/kit.tcl
source flow/common/checks.tcl

open_stage $::env(STAGE_IN)
set passed 0
set failed 0

# expect NAME PATTERN: the unclocked register faults are exactly those matching PATTERN
proc expect {name pattern} {
  set found [lsearch -all -inline [placement_faults 1] "unclocked register pin *"]
  set wanted [expr {$pattern eq "" ? [llength $found] == 0 : [llength $found] == 1 && [string match $pattern [lindex $found 0]]}]
  if {$wanted} {
    incr ::passed
    puts "PASS $name ([expr {[llength $found] ? [lindex $found 0] : "no unclocked register"}])"
  } else {
    incr ::failed
    puts "FAIL $name: [llength $found] unclocked register faults [lrange $found 0 2], expected [expr {$pattern eq "" ? "none" : $pattern}]"
  }
}

set spare [[block] findInst spare_flop_0]
if {$spare eq "NULL"} {
  puts "FAIL the placed slice has no spare_flop_0"
  exit 1
}
set tie_net [[$spare findITerm CLK] getNet]

# The flow marks spares and their ties dont_touch, which odb keeps from edits.
unset_dont_touch [get_cells spare_*]
unset_dont_touch [get_nets spare_*_in]

expect good ""

# A flop that is no spare, clocked from a spare's tie
set flop [[block] findInst [get_full_name [lindex [get_cells u_lookup.read_entry*] 0]]]
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect $tie_net
expect tied_register "unclocked register pin [$flop getName]/CLK"
$clock_pin disconnect
$clock_pin connect $clock_net

# A spare flop whose clock pin is left open rather than tied
set spare_clock [$spare findITerm CLK]
$spare_clock disconnect
expect open_spare_clock "unclocked register pin spare_flop_0/CLK"
$spare_clock connect $tie_net

# A spare flop that a fix uses, with its clock still tied low
set output [odb::dbNet_create [block] spare_flop_0_used]
[$spare findITerm QN] connect $output
set gate [[block] findInst spare_nand2_0]
set input [$gate findITerm A]
$input disconnect
$input connect $output
expect used_spare "unclocked register pin spare_flop_0/CLK"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
