# Chain 3 cut open at its hundredth flop
set flop [lindex [chain_flops 3 100] end]
[$flop findITerm SI] disconnect
