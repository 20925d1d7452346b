# Slice power grid on M1 to M5; its M5 straps are the slice's supply pins
source flow/common/kit.tcl
set_thread_count 4

open_stage $::env(STAGE_IN)

# supplies of every cell and macro
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M3 and M5. The M3 straps stand right under the M5
# straps, so that one via stack joins them without any M4 of the grid; M4 is left
# to the macros' pins and signals.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.102 -pitch 5.4 -offset 0.315
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M5}

# The M5 straps cross the macros' M4 supply pins.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -voltage_domains CORE -halo 0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage $::env(STAGE_OUT)
