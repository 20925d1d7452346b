# Spare cells of the top, sourced by the detailed placement stage
source flow/common/spare_cells.tcl

# One group beside each barrier bank's registers and one beside the
# configuration decoder's, all in the central column
set groups {
  bank0 g_bank[0].u_bank.*
  bank1 g_bank[1].u_bank.*
  bank2 g_bank[2].u_bank.*
  bank3 g_bank[3].u_bank.*
  decoder u_decoder.*
}

# The slice's kinds and ties, fewer of each in a group
set kinds {
  nand2 NAND2x1_ASAP7_75t_R 4 TIELOx1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_R  4 TIEHIx1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_R   4 TIEHIx1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_R  3 TIEHIx1_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_L  3 TIELOx1_ASAP7_75t_L
}

set lines [place_spare_cells $groups $kinds]
puts [join $lines \n]
file mkdir $::env(REPORTS)
set file [open $::env(REPORTS)/spare_cells.txt w]
puts $file [join $lines \n]
close $file
