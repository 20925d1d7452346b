# Spare cells of the slice, sourced by the detailed placement stage
source flow/common/spare_cells.tcl

# One group beside the read register and one beside the copy pick's age
# matrix, since the pick's own gates keep no names
set groups {
  read u_lookup.read_entry*
  pick u_entries.age*
}

# The kit has no MUX2, so AO22 with a spare inverter on the select serves as
# the 2:1 mux. The ties give each gate its least leakage in the kit's TT
# Liberty. A spare flop's clock is tied low like its other inputs, which keeps
# it off the clock tree.
set kinds {
  nand2 NAND2x1_ASAP7_75t_R 8 TIELOx1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_R  8 TIEHIx1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_R   6 TIEHIx1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_R  6 TIEHIx1_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_L  4 TIELOx1_ASAP7_75t_L
}

set lines [place_spare_cells $groups $kinds]
puts [join $lines \n]
file mkdir $::env(REPORTS)
set file [open $::env(REPORTS)/spare_cells.txt w]
puts $file [join $lines \n]
close $file
