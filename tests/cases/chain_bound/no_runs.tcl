# ============================================================================
# no_runs.tcl : top settings without the runs behind the slice chains
# ============================================================================

source flow/hollowware/settings.tcl
unset scan_block_runs
