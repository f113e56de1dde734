# ============================================================================
# output_spread.tcl : earliest and latest arrival at each slice output
# ============================================================================
# The slice's timing model gives one clock-to-output table per output, from
# its latest path. This session times the final slice at one corner on its
# extracted parasitics as flow/abstract.tcl does when it writes the model
# (no driving cells, no derates), with no load on the outputs, where the
# earliest path is furthest below the latest in proportion, and writes, for
# every output port, the latest and the earliest data arrival and their
# startpoints, for scripts/output_spread.py.
# Environment: LEVEL, LEVEL_DIR, CORNER, REPORT.

source flow/common.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
open_checkpoint final $corner
set ::timing_model 1
read_spef -corner $corner $level_dir/final.$corner.spef
read_constraints func
unset_timing_derate
set_load 0 [all_outputs]

# Path ends are freed by the next search, so each is read before it.
proc end_arrival {port delay corner} {
  set ends [find_timing_paths -to $port -path_delay $delay -corner $corner]
  if {$ends eq ""} {
    return ""
  }
  set end [lindex $ends 0]
  set last [lindex [get_property $end points] end]
  return [list [get_property $last arrival] [get_full_name [get_property $end startpoint]]]
}

set out [open $::env(REPORT) w]
puts $out "# output_spread.tcl: $level final, corner $corner, func mode, no derates, no output load, arrivals in ps"
puts $out "# port latest earliest latest_start earliest_start"
set unconstrained {}
foreach port [get_ports -filter "direction == output"] {
  set late  [end_arrival $port max $corner]
  set early [end_arrival $port min $corner]
  if {$late eq "" || $early eq ""} {
    lappend unconstrained [get_full_name $port]
    continue
  }
  lassign $late  late_time late_start
  lassign $early early_time early_start
  puts $out [format "%s %.2f %.2f %s %s" [get_full_name $port] $late_time $early_time $late_start $early_start]
}
foreach port $unconstrained {
  puts $out "unconstrained $port"
}
close $out
