# ============================================================================
# mode_guard.tcl : setup of the other modes in a repair of one mode
# ============================================================================
# A repair session reads one mode's constraints, and repair_timing keeps
# setup only in that mode. The fatal-time ECO's shift round buffered the
# input voted_ready[3] for 10 ps of shift-mode hold at FF on
# g_edge[3].u_east.slice_room, where shift mode has 4.7 ns of setup, and
# functional mode lost the 112 ps of the buffer at SS on the two clock gate
# enables behind it: -62.8 ps at sign-off, while the round read +26.2 ps
# (run R9, S46). So the session that extracts the parasitics for a repair
# also times the other mode on them and lists the nets whose setup slack
# there, at the first repair corner, is below mode_setup_guard; the repair
# session marks them dont_touch, which repair_design and repair_timing
# leave alone, and clears the mark before the database is saved.
#
# The guard is two HB4xp67 delay cells at SS (112.2 and 116.1 ps on that
# path in S46) and some room, since a repair can string two on one net.

if {![info exists mode_setup_guard]} {
  set mode_setup_guard 250
}

# The one mode other than the repair's own among the modes that sign-off
# checks; a session holds one set of constraints.
proc guard_mode {mode modes} {
  set others [lsearch -all -inline -exact -not $modes $mode]
  if {[llength $others] != 1} {
    utl::error FLW 250 "mode guard: repair mode $mode among $modes leaves [llength $others] other modes, one session can time one"
  }
  return [lindex $others 0]
}

# In a session with the other mode's constraints and parasitics read: every
# net whose driver (a cell output or an input port) has a setup slack below
# the guard, written one name to a line. Clock nets are left out: the
# repairs add no hold buffer to them, and the port register balance edits
# them. A driver's slack property is confirmed by its worst path: on R9's
# ECO in shift mode, reg_wdata[16] and scan_enable read -5,068 and -5,505 ps
# with no path through them.
proc driver_below_guard {object guard flag} {
  set slack [get_property $object slack_max]
  if {![string is double -strict $slack]} {
    utl::error FLW 251 "mode guard: [get_full_name $object] has no readable setup slack ($slack)"
  }
  if {$slack >= $guard} { return 0 }
  set paths [find_timing_paths $flag $object -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    incr ::guard_pathless
    return 0
  }
  return [expr {[get_property [lindex $paths 0] slack] < $guard}]
}

# Names are the database's, whose escapes the timer's names leave out.
proc write_guard_nets {path guard} {
  set block [ord::get_db_block]
  set nets {}
  set ::guard_pathless 0
  foreach port [all_inputs] {
    if {[sta::is_clock [sta::get_port_pin_error port $port]]} continue
    if {![driver_below_guard $port $guard -from]} continue
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 259 "mode guard: no net on input [get_full_name $port] in the database"
    }
    dict set nets [[$bterm getNet] getName] 1
  }
  set drivers 0
  foreach pin [get_pins -filter "direction == output" */*] {
    incr drivers
    if {[sta::is_clock $pin]} continue
    if {![driver_below_guard $pin $guard -through]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] 1 }
  }
  set file [open $path w]
  foreach name [lsort [dict keys $nets]] { puts $file $name }
  close $file
  utl::info FLW 252 [format "mode guard: %d nets of %d drivers below %.0f ps of setup, worst %.1f ps, %d drivers below it with no path, in %s" \
    [dict size $nets] $drivers $guard [worst_slack -max] $::guard_pathless $path]
}

# In the repair session: mark the listed nets dont_touch; returns the nets
# that were marked here, for clear_guard. A name that the database does not
# hold stops the session.
proc apply_guard {path} {
  if {![file exists $path]} {
    utl::error FLW 253 "mode guard: no list $path"
  }
  set block [ord::get_db_block]
  set marked {}
  set file [open $path]
  while {[gets $file name] >= 0} {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $file
      utl::error FLW 254 "mode guard: no net $name in the database"
    }
    if {[$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend marked $net
  }
  close $file
  utl::info FLW 255 "mode guard: [llength $marked] nets held from the repair ($path)"
  return $marked
}

proc clear_guard {marked} {
  foreach net $marked {
    $net setDoNotTouch 0
  }
}

# Worst setup and hold at each loaded corner, each checked against zero as
# sign-off checks it; a miss or a slack that can't be read stops the session.
proc check_mode_slacks {what mode corners} {
  set misses {}
  foreach corner $corners {
    set setup [worst_slack -corner $corner -max]
    set hold  [worst_slack -corner $corner -min]
    foreach value [list $setup $hold] {
      if {![string is double -strict $value]} {
        utl::error FLW 256 "$what: $mode $corner slack can't be read ($value)"
      }
    }
    utl::info FLW 257 [format "%s %s %-6s setup %7.1f ps (%9.1f), hold %7.1f ps (%9.1f)" $what $mode $corner \
      $setup [total_negative_slack -corner $corner -max] $hold [total_negative_slack -corner $corner -min]]
    if {$setup < 0} { lappend misses [format "setup %.1f ps at %s" $setup $corner] }
    if {$hold < 0}  { lappend misses [format "hold %.1f ps at %s" $hold $corner] }
  }
  if {[llength $misses]} {
    report_checks -path_delay min_max -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew cap input_pin} -digits 1
    utl::error FLW 258 "$what: $mode misses [join $misses {, }]"
  }
}
