# ============================================================================
# port_registers.tcl : port registers by timing query, clock arrivals
# ============================================================================

# Registers that capture from an input port or launch to an output port, as
# sign-off's port skew counts them. Macros bring their own insertion and
# are left out. Keyed by database name, whose escapes
# differ from the timer's.
proc port_register_pins {clock} {
  set registers [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    dict set registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
  }
  # Functional mode holds the scan controls, which reach every scan flop,
  # constant. The tree stage leaves them free for hold repair of shift
  # paths, so they are passed over by name.
  set held {}
  if {[info exists ::scan_controls]} {
    set held $::scan_controls
  }
  set ports [dict create]
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] in $held} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
      if {[dict exists $registers $name]} {
        dict set ports $name [dict get $registers $name]
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
      if {[dict exists $registers $name]} {
        dict set ports $name [dict get $registers $name]
      }
    }
  }
  return $ports
}

# Clock latency at the pin in ps at one corner, midway between early and
# late, as the constraints' mean arrival counts it (at_vertex of the
# sign-off SDC helper, which the constraints source).
proc clock_arrival {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# The register's clock path up to its tap: the leaf driver, the tap
# (clock_tap_*), and whether a clock gate lies between them.
proc clock_path_of {iterm} {
  set leaf ""
  set tap ""
  set gated 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {$leaf eq ""} {
      set leaf [$driver getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match clock_tap_* [$driver getName]] && ![string match clock_tap_root_* [$driver getName]]} {
      set tap [$driver getName]
      break
    }
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      set input [$driver findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  return [list $leaf $tap $gated]
}

# One line per port register: name, gate, tap, leaf, place and latency.
# The mean is that of every register of the clock, which the port budgets
# count from. Returns a dictionary: mean, count, and the latest and
# earliest register with its offset from the mean.
proc port_register_table {clock corner path} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  worst_slack -max
  set rows {}
  dict for {name pin} [port_register_pins $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [clock_path_of $iterm] leaf tap gated
    lassign [[$iterm getInst] getLocation] x y
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival eq ""} {
      utl::error FLW 150 "port register $name has no clock arrival"
    }
    lappend rows [list $name $gated $tap $leaf [expr {$x / $dbu}] [expr {$y / $dbu}] $arrival]
  }
  if {![llength $rows]} {
    utl::error FLW 151 "no port register found"
  }
  set mean [mean_clock_arrival $clock $corner]
  set rows [lsort -real -index 6 $rows]

  set handle [open $path w]
  puts $handle [format "# %d port registers of %s, against the mean latency of its registers, %.1f ps at %s" \
    [llength $rows] $clock $mean $corner]
  puts $handle "register\tgated\ttap\tleaf\tx_um\ty_um\tlatency_ps\tfrom_mean_ps"
  foreach row $rows {
    lassign $row name gated tap leaf x y arrival
    puts $handle [format "%s\t%d\t%s\t%s\t%.2f\t%.2f\t%.1f\t%+.1f" $name $gated $tap $leaf $x $y $arrival [expr {$arrival - $mean}]]
  }
  close $handle
  return [dict create mean $mean count [llength $rows] \
    latest [list [lindex $rows end 0] [expr {[lindex $rows end 6] - $mean}]] \
    earliest [list [lindex $rows 0 0] [expr {[lindex $rows 0 6] - $mean}]]]
}

# Stops the flow where a port register lies further from the mean than the
# bound allows: late_bound counts late registers only, spread_bound both
# sides. An empty bound is not checked.
proc port_register_stop {stage clock corner path late_bound spread_bound} {
  set ports [port_register_table $clock $corner $path]
  lassign [dict get $ports latest] latest_name latest
  lassign [dict get $ports earliest] earliest_name earliest
  utl::info FLW 156 [format "%s port registers at %s: %d, mean %.1f ps, latest %+.1f ps (%s), earliest %+.1f ps (%s)" \
    $stage $corner [dict get $ports count] [dict get $ports mean] $latest $latest_name $earliest $earliest_name]
  if {$late_bound ne "" && $latest > $late_bound} {
    utl::error FLW 157 [format "%s: port register %s %+.1f ps from the mean at %s, later than the bound of %.1f ps" \
      $stage $latest_name $latest $corner $late_bound]
  }
  if {$spread_bound ne "" && max($latest, -$earliest) > $spread_bound} {
    set name [expr {$latest > -$earliest ? $latest_name : $earliest_name}]
    utl::error FLW 157 [format "%s: port register %s %.1f ps from the mean at %s, over the target of %.1f ps" \
      $stage $name [expr {max($latest, -$earliest)}] $corner $spread_bound]
  }
  return $ports
}
