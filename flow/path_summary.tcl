# ============================================================================
# path_summary.tcl : worst setup cones, one line per register bus pair
# ============================================================================

# Bits of one bus share a cone; the summary keeps the worst path of each
# start and end bus pair, with its depth in cells.
proc bus_name {name} {
  regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $name ""] {[*]} bus
  return $bus
}

proc owner {pin} {
  expr {[string first / $pin] < 0 ? $pin : [file dirname $pin]}
}

proc report_path_summary {report count} {
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
  set seen {}
  set lines {}
  foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set key   "[bus_name [owner $start]] -> [bus_name [owner $end]]"
    if {[dict exists $seen $key]} {
      dict incr seen $key
      continue
    }
    dict set seen $key 1
    set depth 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
        incr depth
      }
    }
    lappend lines [list $key [get_property $path_end slack] $depth]
  }
  set handle [open $report w]
  puts $handle [format "%9s %6s %9s  %s" slack_ps cells endpoints cone]
  foreach line [lrange $lines 0 [expr {$count - 1}]] {
    lassign $line key slack depth
    puts $handle [format "%9.1f %6d %9d  %s" $slack $depth [dict get $seen $key] $key]
  }
  close $handle
}
