# Synthesis of one level: gatesyn tools/synth.tcl TOP OUTPUT_FOLDER [BLACK_BOX ..]
lassign $argv top out
set boxes [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM

set_thread_count 4

# SS libraries, LVT first, macros last
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $libraries/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
source $platform/setRC.tcl

# DFFHQx4 has no scan twin, so every flop comes out as an LVT DFFHQN and is
# swapped 1:1 for SDFH later.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL*
  DFFHQN*_75t_R DFFHQN*_75t_SL}
unset_dont_use ICGx2_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# sources, package first
set sources [lsort [glob rtl/*.sv]]
set sources [linsert [lsearch -all -inline -not -exact $sources rtl/mre_pkg.sv] 0 rtl/mre_pkg.sv]
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

# registers as written, for the sign-off check and equivalence
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables become clock gates. The test pin of an inferred gate is tied low here and
# joined to scan_en when the chains are stitched.
set_clock_gating -cells ICGx2_ASAP7_75t_R

read_sdc -read_dir /opt/signoff constraints/${top}_flow.sdc

# The stages and hints guide eqcheck and leave the netlist as it is.
file mkdir $out
file delete -force $out/$top.hints
synthesize -stages $out/$top.hints
write_hints $out/$top.hints
write_netlist $out/$top.v

report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_checks -path_delay max -group_path_count 5 -format full > $out/$top.paths.txt
