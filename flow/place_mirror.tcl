# ============================================================================
# place_mirror.tcl : cell mirroring and placed timing at the slow corner
# ============================================================================

source flow/common.tcl
source flow/checks.tcl

# optimize_mirroring runs in a session of its own, as in the tree stage.
# Run in the session of detailed_placement, it gave two of the slice's cells
# another orientation from the same input (runs R4 and R5).
open_checkpoint 3_3_legal $place_corners
read_constraints func
optimize_mirroring
global_connect
set violations [check_placement -verbose]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------
set reports $level_dir/reports
report_wns > $reports/place.wns.txt
report_tns > $reports/place.tns.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 \
  > $reports/place.worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place.electrical.txt

if {[info exists crossing_patterns]} {
  source flow/crossings.tcl
  report_crossings $reports/crossings.txt $crossing_patterns $max_crossing_use
}
check_macros
check_supplies
report_stage detail_place
save_checkpoint 3_3_detail_place
write_def $level_dir/3_3_detail_place.def
