# ============================================================================
# abstract.tcl : slice LEF abstract and one-corner Liberty model
# ============================================================================

source flow/common.tcl
set view   $::env(VIEW)
set source $::env(SOURCE)
set out    $level_dir/abstract
file mkdir $out

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
  open_checkpoint $source [lindex $place_corners 0]
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  exit
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# One corner per session: with several loaded, every model takes the slow
# clock-to-output. The SDC leaves every driving cell out of the model. A
# view from the final database takes that corner's extracted parasitics.
# Files are named after the level, so that a revision has views of its own.
open_checkpoint $source $view
set ::timing_model     1
set ::clock_tree_built [expr {$source eq "final" || [string index $source 0] >= 4}]
# Parasitics before the SDC, whose reference register is chosen when it is
# read.
set spef $level_dir/$source.$view.spef
if {[file exists $spef]} {
  read_spef -corner $view $spef
} else {
  estimate_parasitics -placement
}
read_constraints func
write_timing_model -library_name ${level}_$view -cell_name $design_name $out/$level.$view.lib
