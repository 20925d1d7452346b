# One side port on the east edge, but beside bank 1 instead of above it
set bterm [$block findBTerm tok_valid]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set size [list [expr {[$box getDX] / 1000.0}] [expr {[$box getDY] / 1000.0}]]
place_pin -pin_name tok_valid -layer M4 -location {80.0 50.0} -pin_size $size -force_to_die_boundary
