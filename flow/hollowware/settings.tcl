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
# A build folder other than build takes the slice from beside the top.
if {[info exists ::env(LEVEL_DIR)]} {
  set level_blocks [list channel_slice [file dirname $::env(LEVEL_DIR)]/channel_slice/abstract]
}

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
set north_ports          {fence_a fence_b fault_fatal fault_late fault_crc fault_owed}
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
# Clock tree
# ----------------------------------------------------------------------------
set repair_corners       {slow fast}
set scan_controls        {scan_enable scan_mode}
set clock_wire_layer     M5
set cts_root_buffer      BUFx12_ASAP7_75t_L
set cts_buffers          {BUFx12_ASAP7_75t_L}
set macro_clock_pins     {rclk wclk clk}
set block_clock_pins     {core_clk}
set clock_tree_script    flow/hollowware/clock.tcl
set clock_tap_buffer     BUFx12_ASAP7_75t_L
set clock_delay_cell     BUFx2_ASAP7_75t_L
# Delay of one delay cell at the slow corner, ps
set clock_delay_step     20
set other_clock_nets     {reg_clk}
# The tree stage stops on a port register later than the mean by more than
# the specification's 47.15 ps plus the most that routing took off one
# register's estimate in runs R4 and R6 (126.3 ps), ps
set cts_port_late_bound  174
# Setup repair stops at the worst endpoint while the RTL misses the period.
set setup_repair_tns     0
# A 20 ps margin met hold by 17 ps in run T1, with about 9,400 hold cells
# from the tree and global-route stages (run P12). The ECO stage repairs
# hold again on extracted wires.
set hold_margin          10
# Every plane input bit needs hold delay against its mean-arrival budget,
# several thousand cells in all. The delay cell, barred elsewhere for pin
# access, does it with half as many cells as plain buffers.
set hold_cells           {HB4xp67_ASAP7_75t_R}
set hold_buffer_limit    60
# The ECO puts this cell in front of each pin that misses hold on the
# extracted parasitics, where setup has this much room (ps), ahead of its
# hold repair (flow/eco.tcl, run P22).
set endpoint_delay_cell  BUFx2_ASAP7_75t_R
set endpoint_setup_room  60
# The ECO pads clock taps whose port registers arrive early on the extracted
# parasitics (flow/eco.tcl, run P24).
set port_balance_cell    BUFx2_ASAP7_75t_L
# The hold cells (about 4,500) sit in the edge columns, which have room; at
# 70% hold repair stopped with RSZ-0050 once the slice links were in.
set max_utilization      76

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_clock_layer      M4
# Global routing runs up to M8 at zero capacity, so that M7 crosses the
# slices; detailed routing stops at M7, the specification's top layer.
set route_guard_layer    M8
set route_adjustments    {M2 0.30 M3 0.25 M4 0.25 M5 0.20 M6 0.20 M7 0.20}
set route_iterations     30

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# A third round at 40 ps: on the slice of run P23 the second round's estimate
# (+0.9 ps at SS) routed to -42.4 ps, on two plane inputs whose hold cells
# (HB4xp67, placed by the tree stage) drive long wires (run P24).
set eco_setup_margins    {0 0 40}

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# No decap after routing: its M1 obstructions are not checked against the
# router's M1 pin access.
set filler_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set final_corners        {slow typical fast}
# The final reports stop on a port register further from the mean than
# this, ps: the specification's 47.15 ps less the most that the fatal-time
# ECO moved it (3.2 ps in run R4), since the final extraction reads exactly
# as sign-off in runs R4 and R6
set port_skew_target     43.0
# The fake memories ship no layout.
set gds_allow_empty      {fake.*}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set sdc_func             constraints/hollowware.func.sdc
set sdc_shift            constraints/hollowware.shift.sdc

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set spare_mix_file       flow/hollowware/spares.txt
set spare_clusters       48
set spare_grid           stack
set spare_pitch_x        52.0
set spare_tie_fanout     12
set spare_clock_port     core_clk

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 7 run through the slices. The top's own flops form one chain
# for each clock domain.
set scan_chain_count     10
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_enable_port     scan_enable
set scan_domains         {core_clk {8} reg_clk {9}}
set scan_end_at_port     1
set scan_block_chains    {u_slice0 {0 1} u_slice1 {2 3} u_slice2 {4 5} u_slice3 {6 7}}

# Each slice chain (2,665 flops) is followed by 274 of the top's core_clk
# flops, and chain 8 keeps the other 2,932 (2,964 with the fatal-time ECO).
set scan_block_runs      {core_clk 274}
set scan_first_stages    {*u_core_reset_sync.meta* *u_reg_reset_sync.meta*
                          *u_request_sync.meta* *u_acknowledge_sync.meta*}
