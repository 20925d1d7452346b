# Scan flops in place of the top's flops
source flow/common/kit.tcl
set_thread_count 4

read_liberty $::env(SLICE_LIB)
open_stage $::env(STAGE_IN)

# Flop swap. SE joins scan_en at once, so that timing-driven placement builds
# its tree. SI stays open until the chains are stitched.
set block [block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin for [$inst getName] ($master)"
    }
    set name [$inst getName]
    $inst rename "$name.unscanned"
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    [$scan findITerm SE] connect $scan_en
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}

# Flops left unswapped
if {[llength $left]} {
  error "[llength $left] flops without a scan twin, such as [lindex $left 0]"
}
puts "swapped $swapped flops for scan flops"

# Clock gate test pins
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm SE]
    if {[$iterm getNet] ne $scan_en} {
      $iterm disconnect
      $iterm connect $scan_en
      incr gates
    }
  }
}
puts "scan_en joined to the test pin of $gates more clock gates"

global_connect

save_stage $::env(STAGE_OUT)
