# ============================================================================
# congestion.tcl : global routing estimate of the placed design
# ============================================================================

source flow/common.tcl
open_checkpoint 3_3_detail_place $place_corners
set_routing_layers -signal $min_signal_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Trial route
# ----------------------------------------------------------------------------
# Nothing is saved: the trial shows where placement crowds the routing.
set reports $level_dir/reports
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt
