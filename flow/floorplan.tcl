# ============================================================================
# floorplan.tcl : outline, macros, pins, taps, scan flops and power grid
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_physical_views
read_timing_views [lindex $place_corners 0]
read_verilog $level_dir/1_synth.v
link_design $design_name
source $rc_tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Swapped before the outline is sized, so that the outline and placed timing
# see the scan netlist.
source flow/scan_swap.tcl
read_constraints func

# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------
source flow/$level/floorplan.tcl

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
set tie_lib [get_name [get_property [lindex [get_lib_cells [lindex $tie_low 0]] 0] library]]
repair_tie_fanout -separation 1.0 $tie_lib/[join $tie_low /]
repair_tie_fanout -separation 1.0 $tie_lib/[join $tie_high /]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/$level/pdn.tcl
pdngen
global_connect

source flow/checks.tcl
check_macros
check_supplies floorplan
report_stage floorplan
save_checkpoint 2_floorplan
