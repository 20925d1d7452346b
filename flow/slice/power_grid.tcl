# Slice power grid on M1 to M5; its M5 straps are the slice's supply pins
source flow/common/kit.tcl
set_thread_count 4

open_stage $::env(STAGE_IN)

# supplies of every cell and macro
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5, joined by one via stack at each crossing
# of a rail and a strap. M3 and M4 carry no straps: an M3 strap under an M5
# strap would be joined to it by a via stack along its whole length, and the
# deck limits an M4 shape to 480 nm across.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The M5 straps cross the macros' M4 supply pins.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -voltage_domains CORE -halo 0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage $::env(STAGE_OUT)
