# ============================================================================
# channel_slice.shift.sdc : slice scan shift mode at 10 ns
# ============================================================================

set period 10000

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  {*}$outside -max 5000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0    $outputs
