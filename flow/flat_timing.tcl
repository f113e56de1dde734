# ============================================================================
# flat_timing.tcl : timing across both levels from final netlists
# ============================================================================

# One corner and one mode per session, so that no corner's clock latency
# leaks into another's.
set corner     $::env(CORNER)
set mode       $::env(MODE)
set build      $::env(BUILD)
set report     $::env(REPORT)
# Revision B's top is the same design in a folder of its own.
set top_dir    $build/[expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "hollowware"}]
set slices     {u_slice0 u_slice1 u_slice2 u_slice3}
set level      hollowware
source flow/platform.tcl
source flow/hollowware/settings.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
foreach name {fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $lib_dir/[dict get $macro_views $name lib]
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
read_verilog $build/channel_slice/final.v
read_verilog $top_dir/final.v
link_design hollowware

read_spef $top_dir/final.$corner.spef
foreach slice $slices {
  read_spef -path $slice $build/channel_slice/final.$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc [set sdc_$mode]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set handle [open $report w]
puts $handle "flat timing: corner $corner, mode $mode"
puts $handle "setup_wns_ps [format %.1f [expr {min([sta::worst_slack_cmd max], 0.0) * 1e12}]]"
puts $handle "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $handle "hold_wns_ps  [format %.1f [expr {min([sta::worst_slack_cmd min], 0.0) * 1e12}]]"
puts $handle "hold_tns_ps  [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]"
close $handle
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
exit
