# ============================================================================
# final.tcl : fill, final database, extraction and corner reports
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
set reports $level_dir/reports

# ----------------------------------------------------------------------------
# Corner reports
# ----------------------------------------------------------------------------
# A report session loads one corner and its own parasitics, as sign-off does.
if {[info exists ::env(FINAL_CORNER)]} {
  set corner $::env(FINAL_CORNER)
  set mode   $::env(FINAL_MODE)
  set name   final_${mode}_$corner
  open_checkpoint final $corner
  # Parasitics first: the SDC's reference register for the port budgets is
  # chosen when it is read, on whatever parasitics are loaded then.
  read_spef -corner $corner $level_dir/final.$corner.spef
  read_constraints $mode

  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 \
    > $reports/$name.setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 \
    > $reports/$name.hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/$name.electrical.txt

  # Port register stop
  # The timing ECO's balance reads each round's start, on the previous
  # round's wires, so the last round's own result is read here, on the
  # final extraction, as sign-off reads it, ahead of the summary that make
  # takes as the report's result. The target and its derivation are in the
  # implementation specification.
  if {$mode eq "func"} {
    source flow/port_registers.tcl
    port_register_stop final core_clk $corner $reports/$name.port_registers.txt {} $port_skew_target
  }

  set handle [open $reports/$name.summary.txt w]
  puts $handle [format "%-8s %-8s %10s %12s %10s %12s %6s %6s %6s" \
    mode corner setup_wns setup_tns hold_wns hold_tns slew cap fanout]
  set line [format "%-8s %-8s %10.1f %12.1f %10.1f %12.1f %6d %6d %6d" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  puts $handle $line
  close $handle
  utl::info FLW 90 "final $line"

  if {$corner eq [lindex $final_corners 0]} {
    write_sdc -no_timestamp $level_dir/final.$mode.sdc
  }

  report_stage $name
  exit
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
source flow/checks.tcl
open_checkpoint 5_3_eco [lindex $final_corners 0]

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches.
save_checkpoint final
write_def $level_dir/final.def

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $level_dir/final.v

# ----------------------------------------------------------------------------
# Layout sources
# ----------------------------------------------------------------------------
# The GDS writer reads the LEF and GDS files of this session from this list.
set handle [open $level_dir/final.layout w]
puts $handle "top $design_name"
foreach lef [concat [list $tech_lef] $cell_lefs] {
  puts $handle "lef $lef"
}
foreach name $level_macros {
  puts $handle "lef $lef_dir/[dict get $macro_views $name lef]"
}
foreach {name dir} $level_blocks {
  puts $handle "lef $dir/$name.lef"
}
foreach lef $cell_lefs {
  puts $handle "gds $platform_dir/gds/[string map {_1x_ _ .lef .gds} [file tail $lef]]"
}
foreach {name dir} $level_blocks {
  puts $handle "block_gds [file dirname $dir]/final.gds"
}
puts $handle "allow_empty $gds_allow_empty"
close $handle

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The platform has one set of extraction rules, so every corner's SPEF holds
# the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $final_corners {
  write_spef $level_dir/final.$corner.spef
}
file delete -force $design_name.totCap
