# ============================================================================
# report_place.tcl : placed timing in functional mode at the slow corner
# ============================================================================

source flow/common.tcl
source flow/path_summary.tcl
open_checkpoint 3_3_detail_place $place_corners
read_constraints func
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Read as sign-off reads functional mode: scan held off by case analysis.
set reports $level_dir/reports
report_wns -digits 1 > $reports/func.wns.txt
report_tns -digits 1 > $reports/func.tns.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/func.worst_paths.txt
report_path_summary $reports/func.cones.txt 10

set wns [expr {min([worst_slack -max], 0.0)}]
set tns [total_negative_slack -max]
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set handle [open $reports/func.summary.txt w]
puts $handle [format "wns_ps %.1f\ntns_ps %.1f\nfailing_endpoints %d" $wns $tns $failing]
close $handle
