# Kit views and the stage plumbing shared by every layout script

set platform $::env(PLATFORM_DIR)

# Only the level's own macros are read, so that a constraint on another level's
# macro matches nothing here, as in sign-off.
set macro_masters $::env(MACROS)

proc read_kit {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }

  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Read the kit, the previous stage's database and the layout constraints. Repairs
# keep to the cells that synthesis may use.
proc open_stage {database} {
  global platform
  read_kit
  read_db $database
  read_checked_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
}

# The SDC is read with its queries watched, so that a name that matches nothing is
# counted as a fault rather than passed over with a warning. A query with -quiet
# may match nothing.
set unmatched {}
proc read_checked_sdc {file} {
  global unmatched
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unwatched_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::unwatched_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  try {
    read_sdc $file
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::unwatched_$query ::$query
    }
  }
  foreach miss $unmatched {
    puts "unmatched constraint query: $miss"
  }
}

proc block {} {
  [[ord::get_db] getChip] getBlock
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc save_stage {database} {
  file mkdir [file dirname $database]
  write_db $database
}
