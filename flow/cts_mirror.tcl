# ============================================================================
# cts_mirror.tcl : cell mirroring and tree stage reports
# ============================================================================

source flow/common.tcl
source flow/checks.tcl

# optimize_mirroring runs in a session of its own. After the tree and the
# repairs in one session it mirrored 7,740 or 7,741 instances from the same
# input (runs R2 and R3, and repeated trials), and from a fresh session it
# gave the same result every time.
open_checkpoint 4_cts_placed $repair_corners
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints func
set_case_analysis 0 [get_ports $scan_controls]
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set reports $level_dir/reports
set handle [open $reports/cts.corners.txt w]
puts $handle [format "%-8s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner $repair_corners {
  set line [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  puts $handle $line
  utl::info FLW 62 "cts $line"
}
close $handle
foreach corner $repair_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $reports/cts.hold.$corner.txt
}
report_clock_skew -setup > $reports/cts.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.electrical.txt

check_supplies
report_stage cts
save_checkpoint 4_cts
