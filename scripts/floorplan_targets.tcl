# Slice floorplan and scan targets, held by check_floorplan.tcl

# Outline
set design mre_slice
set utilisation_percent 52.0
set utilisation_tolerance 1.0
set die_height 160.0
set die_height_tolerance 0.27

# The slice is 160 um high, so that the die comes near 3:1, and its width follows
# from 52% of the first synthesis at 24 entries with scan flops: a core of about
# 82.9 x 155.5 um. A 5% change of the slice width moves the die's ratio by about
# 0.15, so the aspect is held to 5%.
set core_aspect 1.876
set core_aspect_tolerance_percent 5.0

# Macros: master, bank number read from the instance name, side of the core and
# orientation. A macro counts as standing at an edge when its gap to that edge of
# the core is at most one macro grid step.
set macro_edge_gap 2.16
set bank_name_pattern {bank\D{0,3}(\d)}
set macros {
  bank0 {master fakeram_256x128 bank 0 sides {west} orientation MY}
  bank1 {master fakeram_256x128 bank 1 sides {east} orientation R0}
  queue {master fakeregfile_128x64 bank {} sides {west south} orientation MY}
}

# Keep-out in front of each macro's pin edge, as wide as the floorplan script states
set keepout_setting {floorplan.tcl pin_halo}

# Pin groups: port patterns, edge and layer. Every signal port must fall in a group.
set pin_groups {
  crossbar {ports {desc_* credit_*} edge south layer M5}
  copy {ports {copy_*} edge north layer M5}
  side {ports {tok_* cfg_* tbl_* rel_*} edge east layer M4}
  test {ports {clk rst_n scan_*} edge south layer M5}
}
set side_group side
set side_band_above bank1

# Routing layers of the slice, for signals and clocks alike
set routing_bottom M1
set routing_top M5

# Scan
set scan_flop_pattern SDFH*
set clock_gate_pattern ICG*
set chain_count 8
set chain_spread_percent 10.0
set scan_enable_port scan_en
