# Static IR drop of the slice and the top added per supply net

package require json
source [file join [file dirname [info script]] report.tcl]

set limit_percent 3.0
set reports [dict create slice [setting SLICE_REPORT] top [setting TOP_REPORT]]

# Worst drop of each net from a level's report: {net {millivolts supply_volts text}}.
# The ir items read "0.81234 % (at most 1), 5.69 mV at INSTANCE (X, Y)", and
# the supply is the drop over its share.
proc level_drops {level path} {
  set channel [open [readable $path]]
  set run [json::json2dict [read $channel]]
  close $channel
  if {[dict exists $run early] && [dict get $run early]} {
    error "$path is an early run"
  }
  if {![dict exists $run checks ir]} {
    error "$path has no ir check (not run: [dict get $run not_run])"
  }
  set drops {}
  foreach item [dict get $run checks ir items] {
    if {![regexp {^drop/(\S+)$} [dict get $item name] -> net]} {
      continue
    }
    set text [dict get $item text]
    if {![regexp {^([0-9.eE+-]+) % \(at most [^)]*\), ([0-9.eE+-]+) mV at (\S+)} $text -> share millivolts where]} {
      error "$level drop/$net was not measured: $text"
    }
    if {$share <= 0} {
      error "$level drop/$net is $share%, which gives no supply voltage"
    }
    dict set drops $net [list $millivolts [expr {$millivolts / $share / 10.0}] $where]
  }
  if {![dict size $drops]} {
    set items [dict get $run checks ir items]
    set reason [expr {[llength $items] ? [dict get [lindex $items 0] text] : "no items"}]
    error "the ir check of $path measured no drop: $reason"
  }
  return $drops
}

set drops {}
dict for {level path} $reports {
  check report_$level "a whole run with ir figures" {
    dict set drops $level [level_drops $level $path]
    list 1 "$path, nets [join [dict keys [dict get $drops $level]] " "]"
  }
}

if {[dict size $drops] == 2} {
  set nets [lsort -unique [concat [dict keys [dict get $drops slice]] [dict keys [dict get $drops top]]]]
  foreach net $nets {
    check ir_drop_$net "at most $limit_percent% of the supply" {
      foreach level {slice top} {
        if {![dict exists $drops $level $net]} {
          error "the $level report has no drop on $net"
        }
        lassign [dict get $drops $level $net] millivolts($level) volts($level) where($level)
      }
      if {abs($volts(slice) / $volts(top) - 1) > 0.02} {
        error [format "the levels were analysed at different supplies, %.3f V and %.3f V" $volts(slice) $volts(top)]
      }
      set total [expr {$millivolts(slice) + $millivolts(top)}]
      set share [expr {$total / $volts(top) / 10.0}]
      list [expr {$share <= $limit_percent}] \
        [format "%.2f%% (slice %.3g mV at %s, top %.3g mV at %s, sum %.3g mV of %.3f V)" \
          $share $millivolts(slice) $where(slice) $millivolts(top) $where(top) $total $volts(top)]
    }
  }
}

finish
