# ============================================================================
# detail_route.tcl : detailed routing and router DRC count
# ============================================================================

source flow/common.tcl
open_checkpoint 5_1_global_route [lindex $repair_corners 0]
set ::clock_tree_built 1
read_constraints func
if {![grt::have_routes]} {
  utl::error FLW 80 "5_1_global_route holds no global routes"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The router takes its layer range from set_routing_layers; its own
# -bottom_routing_layer and -top_routing_layer stop with DRT-0509.
set_routing_layers -signal $min_signal_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set reports $level_dir/reports
set drc_report $reports/detail_route.drc.rpt
detailed_route \
  -output_drc      $drc_report \
  -droute_end_iter $route_iterations \
  -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The router's own count and the markers in its report must agree.
set markers [drt::detailed_route_num_drvs]
set listed 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr listed
    }
  }
  close $handle
}
if {$listed != $markers} {
  utl::error FLW 83 "router counts $markers DRC markers, $drc_report lists $listed"
}
utl::info FLW 81 "detailed route DRC markers $markers"

set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 82 "[llength $unrouted] nets unrouted, first [lindex $unrouted 0]"
}

estimate_parasitics -global_routing
report_stage detail_route "drc=$markers"
save_checkpoint 5_2_detail_route
