# ============================================================================
# reroute.tcl : route again the nets at the ECO's last router markers
# ============================================================================
# The ECO's last detailed route can end with a marker that its own repair
# passes do not clear: revision B ended run R1 with one M5 spacing marker
# between net _07390_ and u_slice3. This step reads the ECO's marker report;
# with no marker it leaves the database as it is. Otherwise it takes out the
# wires of every net that a marker names and of every net on the cells
# within a micron of a marker, routes them again from new global routes,
# and saves the ECO's database with the router's new count. A marker that
# names no net, or a report that cannot be read, stops the stage.

source flow/common.tcl
set ::clock_tree_built 1
set reports    $level_dir/reports
set drc_report $reports/eco_route.drc.rpt

if {![file exists $drc_report]} {
  utl::error FLW 120 "reroute: no marker report $drc_report"
}
set nets  {}
set boxes {}
set count 0
set file [open $drc_report]
while {[gets $file line] >= 0} {
  if {[regexp {^violation type:} $line]} { incr count; continue }
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set named 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> net]} { lappend nets $net; incr named }
    }
    if {!$named} {
      close $file
      utl::error FLW 121 "reroute: a marker names no net: $line"
    }
    continue
  }
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [list $x0 $y0 $x1 $y1]
    continue
  }
  if {[string trim $line] ne ""} {
    close $file
    utl::error FLW 122 "reroute: line not understood in $drc_report: $line"
  }
}
close $file
if {[llength $boxes] != $count} {
  utl::error FLW 123 "reroute: $count markers but [llength $boxes] boxes in $drc_report"
}
utl::info FLW 124 "reroute: $count markers in the ECO's last route"
if {$count == 0} {
  exit
}

open_checkpoint 5_3_eco [lindex $repair_corners 0]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Global routes for every net first, as in the ECO, with the same guard layer
# and adjustments; the wires stay.
set route_top [expr {[info exists route_guard_layer] ? $route_guard_layer : $max_routing_layer}]
set_routing_layers -signal $min_signal_layer-$route_top -clock $min_clock_layer-$route_top
foreach {layer adjustment} [concat $route_adjustments [expr {[info exists route_guard_layer] ? [list $route_guard_layer 1.0] : {}}]] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
global_route -start_incremental

# The report prints a net of a flattened module without the database's
# escapes (g_edge[2].u_west_b.slice_flit[35] for g_edge\[2\]...), a port's
# net as it is.
set released {}
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 125 "reroute: no net $name"
  }
  lappend released $net
}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {round(($x0 - 1.0) * $dbu)}]
  set y0 [expr {round(($y0 - 1.0) * $dbu)}]
  set x1 [expr {round(($x1 + 1.0) * $dbu)}]
  set y1 [expr {round(($y1 + 1.0) * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend released $net }
    }
  }
}
set taken 0
foreach net [lsort -unique $released] {
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr taken
  utl::info FLW 126 "reroute: wires of [$net getName] taken out"
}
global_route -end_incremental -allow_congestion
global_connect

set_routing_layers -signal $min_signal_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
detailed_route \
  -output_drc      $reports/reroute.drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
set markers [drt::detailed_route_num_drvs]
utl::info FLW 127 "reroute: $taken nets routed again, DRC markers $markers (were $count)"
save_checkpoint 5_3_eco
