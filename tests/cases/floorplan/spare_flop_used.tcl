# A spare flop that a fix takes into use, still off the chains with SE tied low
set flop [$block findInst spare_flop_0]
set gate [$block findInst spare_nand2_0]
if {$flop eq "NULL" || $gate eq "NULL"} {
  error "no spare_flop_0 or spare_nand2_0"
}
set net [odb::dbNet_create $block spare_flop_0_used]
[$flop findITerm QN] connect $net
set input [$gate findITerm A]
$input disconnect
$input connect $net
