# Chain 3 starts at its two-hundredth flop, leaving the first 199 on no chain
set flops [chain_flops 3 200]
set first [[lindex $flops 0] findITerm SI]
set start [$first getNet]
$first disconnect
set shortcut [[lindex $flops end] findITerm SI]
$shortcut disconnect
$shortcut connect $start
