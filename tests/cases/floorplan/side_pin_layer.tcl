# One side port on M2 instead of M4
set bterm [$block findBTerm tok_valid]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
place_pin -pin_name tok_valid -layer M2 -location [list 80.0 $y] -pin_size {0.084 0.018} -force_to_die_boundary
