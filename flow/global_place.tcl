# ============================================================================
# global_place.tcl : pins and timing-driven global placement
# ============================================================================

source flow/common.tcl
source flow/checks.tcl
open_checkpoint 2_floorplan $place_corners
read_constraints func
check_constrained $level_dir/reports/check_setup.txt
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Cells, then pins, then cells again
# ----------------------------------------------------------------------------
# The first pass places cells with the pins still unplaced, so that the pin
# placer can follow the logic; the second pass places both.
global_placement -skip_io -density $place_density
source flow/$level/pins.tcl

# A level may hold some registers beside their pins while the rest is placed
# around them.
set held_cells {}
if {[file exists flow/$level/groups.tcl]} {
  source flow/$level/groups.tcl
}
global_placement -timing_driven -density $place_density \
  -pad_left 1 -pad_right 1
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
# A revision that keeps its base's netlist keeps the base's chains.
if {![info exists scan_chains_kept] || !$scan_chains_kept} {
  source flow/scan_stitch.tcl
}
if {[info exists spare_mix_file]} {
  source flow/spares.tcl
}
global_connect
estimate_parasitics -placement
check_supplies floorplan

report_stage global_place
save_checkpoint 3_1_global_place
write_def $level_dir/3_1_global_place.def
