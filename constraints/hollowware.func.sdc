# ============================================================================
# hollowware.func.sdc : top functional mode, core_clk and reg_clk
# ============================================================================

set core_period 943
set reg_period  10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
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
# Functional mode holds scan off. A session that sets flow_scan_free leaves
# scan_enable and scan_mode switching, for hold repair of shift paths.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_enable]
  set_case_analysis 0 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# A timing model is written without driving cells, which would be counted
# into its arcs.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [get_ports {plane_a_ready* plane_b_ready* voted_valid* voted_flit*}]
set_load 8 [get_ports {fault_* fence_*}]
set_load 4 [get_ports {reg_ack reg_rdata* scan_out*}]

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

set plane_inputs  [get_ports {plane_a_valid* plane_a_flit* plane_b_valid* plane_b_flit*}]
set plane_outputs [get_ports {plane_a_ready* plane_b_ready*}]
set_input_delay  {*}$core_outside -max 425 $plane_inputs
set_input_delay  {*}$core_outside -min 0   $plane_inputs
set_output_delay {*}$core_outside -max 425 $plane_outputs
set_output_delay {*}$core_outside -min 0   $plane_outputs

set_input_delay  {*}$core_outside -max 380 [get_ports voted_ready*]
set_input_delay  {*}$core_outside -min 0   [get_ports voted_ready*]
set_output_delay {*}$core_outside -max 380 [get_ports {voted_valid* voted_flit*}]
set_output_delay {*}$core_outside -min 0   [get_ports {voted_valid* voted_flit*}]

set_output_delay {*}$core_outside -max 515 [get_ports {fault_* fence_*}]
set_output_delay {*}$core_outside -min 0   [get_ports {fault_* fence_*}]

# Scan ports carry no functional data: in functional mode scan_enable is
# held at 0, so the scan inputs reach only the scan flops' unselected inputs
# and the scan outputs carry the last register of each chain, which nothing
# outside samples (the shift mode times them at 100 MHz). They take a tenth
# of the period outside (94 ps), which keeps them bounded: chains 0 to 7 run
# through the slices, up to 200 um from the south edge, and half a period
# outside left their ports 21 to 87 ps short (runs P14, P16 and the trial of
# run P20). Chain 9 is the reg_clk chain, so its ports sit with the register
# port.
set core_scan_inputs  [get_ports {scan_enable scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core_outside -max 94  $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 94  $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# ----------------------------------------------------------------------------
# reg_clk ports
# ----------------------------------------------------------------------------
set reg_outside [at_mean_arrival reg_clk]

set_input_delay  {*}$reg_outside -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$reg_outside -min 0    [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0    [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg_outside -max 5000 [get_ports scan_in[9]]
set_input_delay  {*}$reg_outside -min 0    [get_ports scan_in[9]]
set_output_delay {*}$reg_outside -max 5000 [get_ports scan_out[9]]
set_output_delay {*}$reg_outside -min 0    [get_ports scan_out[9]]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset enters a two-flop synchronizer of its own domain. Its arrival
# is bounded to one core period so that all four slices and the top see the
# synchronized edge in the same cycle; hold does not apply to an
# asynchronous input.
set_input_delay  {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay  {*}$reg_outside  0 [get_ports reg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------
# Request, address and data cross to core_clk through the request
# synchronizer, acknowledge and read data cross back through the acknowledge
# synchronizer. The held bus must settle within one core period of the
# synchronized handshake, whatever the clocks' phase; hold does not apply
# between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
