# Result lines, settings and design reading for the target scripts

set passed 0
set failed 0
set result_channel ""

proc report {ok name measured target} {
  set line "[expr {$ok ? "PASS" : "FAIL"}] $name $measured; target $target"
  incr ::[expr {$ok ? "passed" : "failed"}]
  puts $line
  if {$::result_channel ne ""} {
    puts $::result_channel $line
    flush $::result_channel
  }
}

# A figure that is reported and not judged
proc note {name measured} {
  set line "NOTE $name $measured"
  puts $line
  if {$::result_channel ne ""} {
    puts $::result_channel $line
    flush $::result_channel
  }
}

# The body returns a verdict and the measured figure. An error in the body
# means the item could not be measured, which fails it.
proc check {name target body} {
  set code [catch {uplevel 1 $body} result]
  if {$code == 1} {
    report 0 $name "not measured: [lindex [split $result \n] 0]" $target
  } elseif {[llength $result] != 2} {
    report 0 $name "not measured: no verdict" $target
  } else {
    report [lindex $result 0] $name [lindex $result 1] $target
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    error "no file $path"
  }
  return $path
}

# Kit and macro LEFs, then one level's DEF
proc read_layout {def_file extra_lefs} {
  set platform [setting PLATFORM_DIR]
  read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    read_lef [readable $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram_256x64} {
    read_lef [readable $platform/lef/$macro.lef]
  }
  foreach lef $extra_lefs {
    read_lef [readable $lef]
  }
  read_def [readable $def_file]
  return [ord::get_db_block]
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc percent {part whole} {
  if {$whole == 0} {
    error "nothing to count"
  }
  expr {100.0 * $part / $whole}
}

proc examples {items} {
  set text [join [lrange $items 0 2] ", "]
  if {[llength $items] > 3} {
    append text ", ..."
  }
  return $text
}

# Runs a script in the timer (STA, a command with its options) once for each
# session, two at a time, with the session's settings in the environment, then
# prints and counts what the sessions found. Each session writes its result
# lines to NAME.results in the output folder.
proc run_sessions {script out_dir sessions} {
  file mkdir $out_dir
  set running {}
  foreach {name settings} $sessions {
    file delete $out_dir/$name.results
    dict for {key value} $settings {
      set ::env($key) $value
    }
    set ::env(SESSION) $name
    lappend running [list $name [open "|[list {*}[setting STA sta] -no_splash -exit $script >& $out_dir/$name.log]" w]]
    if {[llength $running] == 2} {
      set running [lassign $running first]
      close_session {*}$first $out_dir
    }
  }
  foreach session $running {
    close_session {*}$session $out_dir
  }

  foreach {name settings} $sessions {
    set lines {}
    if {[file readable $out_dir/$name.results]} {
      set channel [open $out_dir/$name.results]
      set lines [split [string trim [read $channel]] \n]
      close $channel
    }
    if {![llength $lines]} {
      report 0 session_$name "not measured: the session gave no results, see $out_dir/$name.log" "a finished session"
      continue
    }
    foreach line $lines {
      puts $line
      incr ::[expr {[string match "PASS *" $line] ? "passed" : "failed"}]
    }
    # A session that stopped on an error may have written some of its items
    # and lost the rest, so it fails as a whole.
    if {[dict exists $::crashed $name]} {
      report 0 session_$name "the session stopped on an error: [dict get $::crashed $name]" "a finished session"
    }
  }
}

# Waits for a session and notes one that stopped on a Tcl error.
set crashed [dict create]
proc close_session {name channel out_dir} {
  if {![catch {close $channel}]} {
    return
  }
  set log [open $out_dir/$name.log]
  set text [read $log]
  close $log
  if {[regexp -line {^Error: .*$} $text line]} {
    dict set ::crashed $name $line
  }
}

proc session_results {out_dir} {
  set ::result_channel [open $out_dir/[setting SESSION].results w]
}
