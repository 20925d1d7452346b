# Every DFFHQN becomes the SDFH scan flop of the same drive and threshold
source flow/common/kit.tcl
set_thread_count 4

open_stage $::env(STAGE_IN)

# The scan flop has two pins more, so odb can't swap the master in place: a new
# instance takes the old one's name and nets, and SE and SI stay open until the
# chains are stitched.
proc replace_master {inst master} {
  set block [block]
  set name [$inst getName]
  $inst rename "$name.unscanned"
  set scan [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
}

set db [ord::get_db]
set swapped 0
set left {}
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} {
      error "no scan twin for [$inst getName] ($name)"
    }
    replace_master $inst $scan
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend left "[$inst getName] ($name)"
  }
}

# A flop that can't be swapped would drop out of every chain.
if {[llength $left]} {
  error "[llength $left] flops without a scan twin, such as [lindex $left 0]"
}
puts "swapped $swapped flops for scan flops"

global_connect

save_stage $::env(STAGE_OUT)
