# ============================================================================
# common.tcl : views, constraints and checkpoints shared by stages
# ============================================================================

set level      $::env(LEVEL)
set level_dir  $::env(LEVEL_DIR)
set threads    $::env(THREADS)
source flow/platform.tcl
source flow/$level/settings.tcl
file mkdir $level_dir/reports
set_thread_count $threads
suppress_message STA 1212
# Held spare cells are already connected to the supplies.
suppress_message ODB 383

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc read_physical_views {} {
  global tech_lef cell_lefs lef_dir macro_views level_macros level_blocks
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach name $level_macros {
    read_lef $lef_dir/[dict get $macro_views $name lef]
  }
  foreach {name dir} $level_blocks {
    read_lef $dir/$name.lef
  }
}

# The first corner named is the one that stages report.
proc read_timing_views {corners} {
  global lib_dir macro_views level_macros level_blocks
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [cell_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach name $level_macros {
      read_liberty -corner $corner $lib_dir/[dict get $macro_views $name lib]
    }
    foreach {name dir} $level_blocks {
      read_liberty -corner $corner $dir/$name.$corner.lib
    }
  }
}

proc open_checkpoint {name corners} {
  global level_dir rc_tcl
  read_timing_views $corners
  read_db $level_dir/$name.odb
  source $rc_tcl
}

proc save_checkpoint {name} {
  global level_dir
  write_db $level_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A name that matches nothing is an error here, not a warning: an SDC that
# silently drops a budget or an exception times the wrong design.
proc read_constraints {mode} {
  global level
  set path [set ::sdc_$mode]
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "constraint matches nothing: $message"
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $path} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    utl::error FLW 1 "$path: $message"
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc core_utilization {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $scale / $scale}]
  }
  set area [expr {[$core dx] * [$core dy] / $scale / $scale}]
  return [list $used $area [expr {$used / $area}]]
}

proc report_stage {stage {overflow -}} {
  global level level_dir
  set reports $level_dir/reports
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 1 > $reports/$stage.setup.txt
  report_checks -path_delay max -format end -group_path_count 200 > $reports/$stage.endpoints.txt
  set wns [expr {min([worst_slack -max], 0.0)}]
  set tns [total_negative_slack -max]
  lassign [core_utilization] used area utilization
  set cells [llength [[ord::get_db_block] getInsts]]
  set line [format "%-22s %9.1f %11.1f %10.1f %7.3f %8d %s" \
    $stage $wns $tns $used $utilization $cells $overflow]
  puts "stage summary: $line"
  set log $level_dir/run_log.txt
  set new [expr {![file exists $log]}]
  set handle [open $log a]
  if {$new} {
    puts $handle [format "%-22s %9s %11s %10s %7s %8s %s" \
      stage wns_ps tns_ps area_um2 util cells overflow]
  }
  puts $handle $line
  close $handle
}
