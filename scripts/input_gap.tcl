# ============================================================================
# input_gap.tcl : what the slice's derates cost at each input
# ============================================================================
# The slice's timing model checks setup and hold at its inputs from its own
# clock and data paths without derates. This session times the final slice
# at one corner as flow/abstract.tcl does when it writes the model (no
# driving cells), once with the SDC's derates and once without, and writes,
# for every data input, how much setup and hold slack the derates take:
#   port setup_gap_ps hold_gap_ps
# A diagnosis, not a check: it is run by hand, for example
#   THREADS=1 LEVEL=channel_slice LEVEL_DIR=build/channel_slice CORNER=slow \
#     REPORT=gap.slow.txt openroad -no_init -no_splash -exit scripts/input_gap.tcl
# Path ends are freed by the next search, so each slack is read at once.

source flow/common.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
open_checkpoint final $corner
set ::timing_model 1
read_spef -corner $corner $level_dir/final.$corner.spef
read_constraints func

proc input_slacks {delay corner} {
  set slacks {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[string match *clk* $name]} continue
    set ends [find_timing_paths -from $port -path_delay $delay -corner $corner]
    if {$ends eq ""} continue
    dict set slacks $name [get_property [lindex $ends 0] slack]
  }
  return $slacks
}

set setup_derated [input_slacks max $corner]
set hold_derated  [input_slacks min $corner]
unset_timing_derate
set setup_plain   [input_slacks max $corner]
set hold_plain    [input_slacks min $corner]

set out [open $::env(REPORT) w]
puts $out "# input_gap.tcl: $level final, corner $corner, slack taken by the derates, ps"
puts $out "# port setup_gap hold_gap"
dict for {name slack} $setup_derated {
  set hold NA
  if {[dict exists $hold_derated $name] && [dict exists $hold_plain $name]} {
    set hold [format %.1f [expr {[dict get $hold_plain $name] - [dict get $hold_derated $name]}]]
  }
  puts $out [format "%s %.1f %s" $name [expr {[dict get $setup_plain $name] - $slack}] $hold]
}
close $out
