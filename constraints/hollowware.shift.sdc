# ============================================================================
# hollowware.shift.sdc : top scan shift mode, both clocks at 10 ns
# ============================================================================

set period 10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name reg_clk  -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# The memories have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# A slice's timing model gives one clock-to-output table per output, taken
# from its latest path, and the top timed hold against it: flat timing read
# -6.8 ps at SS on a slice output into a link register whose hold the model
# put at +18.1 ps (run P27). Without derates, the earliest path to an output
# is shorter than the latest by up to 7.2% at SS (voted_flit[107]), 5.6% at
# TT and 5.4% at FF (make output-spread on run P23), so the slices' early
# delays are derated in place of the 0.95 above by at most
# 0.95 x (1 - 0.072) = 0.882; 0.85 leaves room for a changed slice, and
# make output-spread checks it. Flat timing, which reads the slices' own
# cells, has no model here and derates nothing.
set slice_models [get_lib_cells -quiet */channel_slice]
if {[llength $slice_models]} {
  set_timing_derate -early 0.85 -cell_delay $slice_models
}

# The model's setup and hold values at a slice's inputs carry the slice's
# derates and, for setup, an input slew at the model's max_transition
# (flow/abstract.tcl). Run R1 allowed for the missing derates on hold only,
# by 20 ps more hold uncertainty at the slices' clock pins; that is no
# longer needed, and the clock's uncertainty holds at every pin.

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Chains 0 to 8 shift on core_clk and chain 9 on reg_clk, so each scan port
# is timed against the clock of its own chain.
set core_inputs  [get_ports {plane_a_valid* plane_a_flit* plane_b_valid* plane_b_flit* voted_ready* scan_enable scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {plane_a_ready* plane_b_ready* voted_valid* voted_flit* fault_* fence_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# reg_clk ports
# ----------------------------------------------------------------------------
set reg_outside [at_mean_arrival reg_clk]

set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[9]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[9]}]
set_input_delay  {*}$reg_outside -max 5000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# As in functional mode: each reset enters its own synchronizer; hold does
# not apply to an asynchronous input.
set_input_delay  {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay  {*}$reg_outside  0 [get_ports reg_rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------
# The clocks stay unrelated in shift; chains never cross them, and the held
# bus keeps its functional bound. Hold does not apply between them.
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
