# ============================================================================
# port_stop_case.tcl : port register stop on a built database, given bounds
# ============================================================================

source flow/common.tcl
source flow/port_registers.tcl
set ::clock_tree_built 1
set stage  $::env(STOP_STAGE)
set corner [lindex $repair_corners 0]
open_checkpoint $stage $corner

# The tree stop reads placement estimates, the final stop the final
# extraction, as the flow does.
if {$stage eq "final"} {
  read_spef $level_dir/final.$corner.spef
} else {
  estimate_parasitics -placement
}
read_constraints func
port_register_stop case core_clk $corner $::env(STOP_REPORT) $::env(STOP_LATE) $::env(STOP_SPREAD)
exit
