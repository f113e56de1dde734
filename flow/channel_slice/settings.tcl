# ============================================================================
# settings.tcl : channel_slice flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set design_name        channel_slice
set rtl_dirs           {rtl/lib rtl/slice}
set blackbox_modules   {}
set blackbox_parameters {}
set period_ps          943
set level_macros       {fakeregfile_64x64}
set level_blocks       {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilization   0.53
# The outline is sized for 53% with scan flops in; placement repair and the
# timing-driven placer's resizing may add up to 7 points.
set utilization_window {0.50 0.60}
set core_margin_x      1.08
set core_margin_y      1.08
set west_region        0.35
set east_region        0.20
set store_a_pattern    {*u_store_a*u_macro}
set store_b_pattern    {*u_store_b*u_macro}
set macro_channel      16.0
set macro_halo         1.0
set min_row_channel    8.0
set min_tap_row        14.0
set pin_layers_west    {M4 M6}
set pin_layers_south   {M5}
set max_crossing_use   0.70
set crossing_patterns  {*u_store_a*u_macro *u_store_b*u_macro}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set min_routing_layer  M1
set min_signal_layer   M2
set max_routing_layer  M6
set supply_pin_layer   M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set unstitched_outputs {scan_out*}
set place_density      0.70
set place_corners      {slow}
set routing_adjustment 0.25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set repair_corners     {slow fast}
set scan_controls      {scan_enable scan_mode}
set clock_wire_layer   M5
set cts_root_buffer    BUFx12_ASAP7_75t_L
set cts_buffers        {BUFx12_ASAP7_75t_L}
set macro_clock_pins   {rclk wclk clk}
# Clock gates cluster for the gate tree only with gates of their own unit:
# at most five within 20 um (the egress's five gates span 10 um).
set cts_gate_clustering {5 20}
set block_clock_pins   {}
# Setup repair stops at the worst endpoint while the RTL misses the period.
set setup_repair_tns   0
set hold_margin        10
set hold_buffer_limit  20
set max_utilization    70

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_clock_layer    M4
set route_adjustments  {M2 0.30 M3 0.25 M4 0.25 M5 0.20 M6 0.20}
set route_iterations   30

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Setup margin of each ECO round. Each round estimates the nets that it
# changes from placement, and routing cost 60 to 90 ps against a 20 ps
# margin (run P15); a third round at 60 ps met setup (run P18).
set eco_setup_margins  {20 20 60}

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# No decap after routing: its M1 obstructions are not checked against the
# router's M1 pin access.
set filler_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set final_corners      {slow typical fast}
# The final reports stop on a port register further from the mean than
# this, ps (the specification's 47.15 ps, with margin)
set port_skew_target   43.0
# The fake memories ship no layout.
set gds_allow_empty    {fake.*}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set sdc_func           constraints/channel_slice.func.sdc
set sdc_shift          constraints/channel_slice.shift.sdc

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set spare_mix_file     flow/channel_slice/spares.txt
set spare_clusters     14
set spare_grid         core
set spare_grid_rows    2
set spare_pitch_x      44.0
set spare_tie_fanout   12
set spare_clock_port   core_clk

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_count   2
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_enable_port   scan_enable
set scan_domains       {core_clk {0 1}}
set scan_block_chains  {}
set scan_first_stages  {}
