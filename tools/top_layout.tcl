# laypnr's own settings for the top's stages from the clock tree on

# Repair leaves the nets over the slices as they are. Its cures against
# switching neighbours answer no limit of ours, and over four blocks they cost
# buffers by the thousand.
set_signoff_parts -noise_cures 0

# The reset crosses up to 240 um of the die from its port to the outer slices,
# which leave it little of the cycle. Those ways run on M6 and M7, whose
# resistance is about a third of M2's and M3's, and buffers that repair adds
# later keep the layers.
proc port_ways {port} {
  set nets {}
  foreach slice [get_cells -filter "ref_name == mre_slice"] {
    set net [get_nets -of_objects [get_pins [get_full_name $slice]/$port]]
    while {$net ne ""} {
      lappend nets [get_full_name $net]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [get_property [$driver instance] ref_name]]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects [$driver instance] -filter "direction == input"]]
    }
  }
  lsort -unique $nets
}
set_net_routing -layers M6-M7 [port_ways rst_n]
