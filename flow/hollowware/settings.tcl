# ============================================================================
# settings.tcl : hollowware flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set design_name          hollowware
set rtl_dirs             {rtl/lib rtl/slice rtl/top}
set blackbox_modules     {channel_slice}
set blackbox_parameters  {TAGS}
set period_ps            943
set level_macros         {fakeram7_64x256 fakeregfile_64x64}
set level_blocks         {channel_slice build/channel_slice/abstract}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set top_aspect           1.2
set core_margin          1.08
set edge_column          12.0
set slice_channel        6.0
set slice_channel_max    12.0
set south_band           56.0
set north_band           6.0
set north_strip_fraction 0.08
set slice_pattern        {u_slice*}
set log_pattern          {*u_log*u_macro}
set log_channel          20.0
set macro_halo           1.0
set pin_layers_west      {M4 M6}
set pin_layers_south     {M5}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set min_routing_layer    M1
set min_signal_layer     M2
set max_routing_layer    M7
set supply_pin_layer     M9

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set unstitched_outputs   {scan_out*}
set place_density        0.60
set place_corners        {slow}
set routing_adjustment   0.25

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set sdc_func             constraints/hollowware.func.sdc
set sdc_shift            constraints/hollowware.shift.sdc
