# ============================================================================
# settings.tcl : revision B with the fatal-time ECO
# ============================================================================

source flow/hollowware_b/settings.tcl

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------
set eco_start_dir        build/hollowware_b
set eco_chain_dir        build/hollowware
if {[info exists ::env(LEVEL_DIR)]} {
  set eco_start_dir [file dirname $::env(LEVEL_DIR)]/hollowware_b
  set eco_chain_dir [file dirname $::env(LEVEL_DIR)]/hollowware
}
set eco_start            final

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set eco_cell_prefix      eco_patch
set eco_net_prefix       eco_patch_net
# Registers of the fence and register logic, whose clock leaves may take the
# new flops
set eco_clock_owners     {u_fence_control.* fault_state_* fence_state_* u_control_registers.* read_data* command_*}
set eco_scan_domain      core_clk
# With the new flops on leaf 19 of the south tree (run E1), whose registers
# launch the read multiplexer with 48.3 ps of setup slack, the leaf drove 37
# sinks and read_data[28] missed setup by 52.2 ps at SS before repair, where
# revision B has +40.6 ps.
set eco_leaf_launch_slack 100
# A read of the new register: the request machine in ACCESS (state 2, as
# the RTL encodes it) with address 0x15
set eco_read_select      {u_control_registers.state 2 u_control_registers.address_q 0x15}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# Attempts of each route, each in a session of its own
set eco_route_attempts   4
# Kept nets that the routes may take out share the nets_rerouted goal of
# 650 (run record E) with the patch's own nets and 172 for hold buffers.
set eco_nets_rerouted_goal 650
set eco_hold_net_share   172

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold buffers and threshold swaps in place only: the balance of the port
# registers would add cells to the clock tree, and sizing moves cells.
unset port_balance_cell

set eco_repair_modes     {func shift}
# No later step moves the port registers' clock, so the final reports stop
# at the specification's limit (47.15 ps).
set port_skew_target     47.0
set eco_hold_margin      10
# The read term's OR gate costs the read_data paths about 45 ps at SS, where
# revision B left 55 ps; threshold swaps keep this margin on the extracted
# wires, since a swap in place keeps them.
set eco_setup_margin     10
