# ============================================================================
# long_runs.tcl : top settings with runs of 340 flops behind the slices
# ============================================================================

source flow/hollowware/settings.tcl
set scan_block_runs {core_clk 340}
