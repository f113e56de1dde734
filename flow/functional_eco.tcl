# ============================================================================
# functional_eco.tcl : patched RTL's changed cones into a routed database
# ============================================================================

source flow/common.tcl
source flow/mode_guard.tcl
set ::clock_tree_built 1
set reports $level_dir/reports
set step    $::env(ECO_STEP)

# Signal nets of two pins or more that have no wires.
proc bare_nets {} {
  set bare {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend bare $net }
  }
  return $bare
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]
}

proc is_boundary {master} {
  return [expr {[is_register $master] || [$master isBlock] || [$master getType] eq "BLOCK"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc write_list {path items} {
  set handle [open $path w]
  foreach item $items {
    puts $handle $item
  }
  close $handle
}

proc read_list {path} {
  set handle [open $path]
  set items [split [string trim [read $handle]] "\n"]
  close $handle
  return $items
}

# ----------------------------------------------------------------------------
# Kept routing under new cells
# ----------------------------------------------------------------------------
# A kept wire across a new cell's M1 or M2 shapes (signal pins and
# obstructions) is a short until the wire is routed again: a flop's SE pin and
# obstruction cover most of its width on M2.
set shape_layers {M1 M2}

proc wire_rects {wire} {
  global shape_layers
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set rects {}
  set layer NULL
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION ||
        $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $last] && $layer ne "NULL" && [$layer getName] in $shape_layers} {
        lassign $last last_x last_y
        set half [expr {[$layer getWidth] / 2}]
        lappend rects [list [$layer getName] [expr {min($last_x, $x) - $half}] [expr {min($last_y, $y) - $half}] \
          [expr {max($last_x, $x) + $half}] [expr {max($last_y, $y) + $half}]]
      }
      set last [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {[llength $last]} {
        lassign $last x y
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {$box_layer eq "NULL" || [$box_layer getName] ni $shape_layers} continue
          lappend rects [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      if {$layer ne "NULL" && [[$via getBottomLayer] getName] eq [$layer getName]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $rects
}

# Kept wires inside a box, in 1 um buckets. Nets in skip lose their wires
# anyway. Special nets come in as the net SPECIAL.
proc kept_wire_index {box skip} {
  global shape_layers
  set block [ord::get_db_block]
  set step [$block getDbUnitsPerMicron]
  lassign $box box_x0 box_y0 box_x1 box_y1
  set index [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $skip $name]} continue
    set rects {}
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni $shape_layers} continue
          lappend rects [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
      set name SPECIAL
    } elseif {[$net getWire] ne "NULL"} {
      set rects [wire_rects [$net getWire]]
    }
    foreach rect $rects {
      lassign $rect layer x0 y0 x1 y1
      if {$x1 < $box_x0 || $x0 > $box_x1 || $y1 < $box_y0 || $y0 > $box_y1} continue
      for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
        for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
          dict lappend index $bx,$by [list $name $layer $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  return $index
}

# M1 and M2 signal pin and obstruction shapes of a master in an orientation,
# relative to the lower left corner of the placed cell
proc cell_shapes {master orient} {
  global shape_layers cell_shape_cache
  set key [$master getName]/$orient
  if {[info exists cell_shape_cache($key)]} {
    return $cell_shape_cache($key)
  }
  set width  [$master getWidth]
  set height [$master getHeight]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $shape_layers} continue
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    lappend shapes [list [$layer getName] $x0 $y0 $x1 $y1]
  }
  set cell_shape_cache($key) $shapes
  return $shapes
}

# Nets of the kept wires that a cell's shapes would overlap at (x, y)
proc shape_overlaps {master orient x y index} {
  set step [[ord::get_db_block] getDbUnitsPerMicron]
  set nets {}
  foreach shape [cell_shapes $master $orient] {
    lassign $shape layer x0 y0 x1 y1
    set x0 [expr {$x0 + $x}]
    set x1 [expr {$x1 + $x}]
    set y0 [expr {$y0 + $y}]
    set y1 [expr {$y1 + $y}]
    for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
      for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
        if {![dict exists $index $bx,$by]} continue
        foreach rect [dict get $index $bx,$by] {
          lassign $rect net rect_layer rx0 ry0 rx1 ry1
          if {$rect_layer eq $layer && $rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} {
            lappend nets $net
          }
        }
      }
    }
  }
  return [lsort -unique $nets]
}

proc inst_overlaps {inst index} {
  set box [$inst getBBox]
  shape_overlaps [$inst getMaster] [$inst getOrient] [$box xMin] [$box yMin] $index
}

# Kept wires under new cells are left to the router, which moves them.
# Taken out before the route, they raised the nets routed again from 574 and
# 558 to 613 and 620 of the goal's 650 (run P33). Supply wires cannot move,
# so a new cell on one stops the step.
proc overlap_report {insts skip what} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes [lmap inst $insts {$inst getBBox}]
  set box [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $dbu}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $dbu}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $dbu}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $dbu}]]
  set index [kept_wire_index $box $skip]
  set kept_cells 0
  set kept_nets {}
  set on_supply {}
  foreach inst $insts {
    set found [inst_overlaps $inst $index]
    if {"SPECIAL" in $found} {
      lappend on_supply [$inst getName]
    }
    set found [lsearch -all -inline -not -exact $found SPECIAL]
    if {[llength $found]} {
      incr kept_cells
      lappend kept_nets {*}$found
    }
  }
  utl::info FLW 229 "functional eco: $kept_cells $what overlap the M1 or M2 wires of [llength [lsort -unique $kept_nets]] kept nets, left to the router"
  if {[llength $on_supply]} {
    utl::error FLW 239 "functional eco: [llength $on_supply] $what overlap supply wires, which no route moves, at [lrange $on_supply 0 5]"
  }
  utl::info FLW 238 "functional eco: no $what overlap a supply wire"
}

# ----------------------------------------------------------------------------
# Patch routes
# ----------------------------------------------------------------------------
# Every route of the ECO runs at most one detailed route in a session. After
# a pin without access point (DRT-1231) a second route in the same session
# kept the router's view of the wires taken out, and stayed at 188 markers on
# wires that the saved database no longer held (run P33). An attempt that
# leaves markers or stops saves its database and the nets to take out, and
# the next attempt starts a new session from new global routes.
set route_attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : $eco_route_attempts}]
set route_passes   [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : $route_iterations}]

proc route_layers {} {
  global min_signal_layer min_clock_layer max_routing_layer route_guard_layer route_adjustments
  set route_top [expr {[info exists route_guard_layer] ? $route_guard_layer : $max_routing_layer}]
  set_routing_layers -signal $min_signal_layer-$route_top -clock $min_clock_layer-$route_top
  foreach {layer adjustment} [concat $route_adjustments [expr {[info exists route_guard_layer] ? [list $route_guard_layer 1.0] : {}}]] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc detail_layers {} {
  global min_signal_layer min_clock_layer max_routing_layer
  set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# Kept nets are those of revision B that neither the patch nor a repair
# rewired. Every one taken out is counted against the nets_rerouted goal,
# after the patch's own nets and the share kept for hold buffers.
proc kept_net_budget {} {
  global reports eco_nets_rerouted_goal eco_hold_net_share
  set patch_nets [llength [read_list $reports/patch_rerouted.txt]]
  return [expr {$eco_nets_rerouted_goal - $patch_nets - $eco_hold_net_share}]
}

proc is_kept_net {name} {
  global reports kept_names
  if {![info exists kept_names]} {
    set kept_names [dict create]
    foreach line [read_list $reports/start_nets.txt] {
      dict set kept_names $line 1
    }
    foreach path [concat [list $reports/patch_rerouted.txt] [glob -nocomplain $reports/eco_*_rerouted.txt]] {
      foreach line [read_list $path] {
        dict unset kept_names $line
      }
    }
  }
  return [dict exists $kept_names $name]
}

# Takes out the wires of the nets listed, counting the kept ones; stops
# before the count passes the budget.
proc take_out_nets {names reason} {
  global reports
  set block [ord::get_db_block]
  set log $reports/released_kept.txt
  set counted [dict create]
  if {[file exists $log]} {
    foreach line [read_list $log] {
      if {$line ne ""} {
        dict set counted [lindex $line 0] 1
      }
    }
  }
  set added {}
  foreach name [lsort -unique $names] {
    if {[is_kept_net $name] && ![dict exists $counted $name]} {
      lappend added $name
    }
  }
  set budget [kept_net_budget]
  set total [expr {[dict size $counted] + [llength $added]}]
  if {$total > $budget} {
    utl::error FLW 225 "functional eco: $reason would take out $total kept nets in all, over the $budget that nets_rerouted leaves"
  }
  set handle [open $log a]
  foreach name $added {
    puts $handle [list $name $reason]
  }
  close $handle
  set released 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
  utl::info FLW 226 "functional eco: $reason: wires of $released nets taken out, [llength $added] of them kept, $total kept nets of $budget taken out so far"
  return $released
}

# A name as the router prints it, or as the database spells it
proc find_named {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\ {}} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# Nets of a pin without access point: the pin's own net and every net whose
# M1 or M2 wires cross its cell
proc pin_area_nets {pin_name} {
  set inst [find_named Inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 220 "functional eco: no instance for pin $pin_name"
  }
  set names {}
  set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend names [[$iterm getNet] getName]
  }
  set box [$inst getBBox]
  set index [kept_wire_index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [dict create]]
  foreach net [inst_overlaps $inst $index] {
    if {$net ne "SPECIAL"} {
      lappend names $net
    }
  }
  return [lsort -unique $names]
}

proc marker_nets {report} {
  set names {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [find_named Net $name]
          if {$net eq "NULL"} {
            utl::error FLW 224 "functional eco: a router marker names net $name, which is not in the database"
          }
          lappend names [$net getName]
        }
      }
    }
  }
  close $handle
  return [lsort -unique $names]
}

proc route_once {} {
  global route_report route_passes
  set ::route_failed [catch {
    detailed_route -output_drc $route_report -droute_end_iter $route_passes -verbose 1
  } ::route_error]
}

# One attempt of a route: returns when it ends clean; otherwise saves what
# the next attempt needs and leaves the session with status 3, or stops.
proc route_attempt {route attempt} {
  global reports route_report route_attempts
  set route_report $reports/${route}_route_$attempt.drc.rpt
  file delete -force $route_report
  # The first attempt routes on the global routes of its own session. A
  # full global route there made the repair's route move kept nets far from
  # the patch (run P33: a scan link 170 um away lost 2.1 ps of hold at FF).
  if {$attempt > 1} {
    route_layers
    global_route -allow_congestion
  }
  detail_layers
  tee -variable route_output route_once
  set history $reports/${route}_route_markers.txt
  if {$::route_failed} {
    if {![regexp {Pin (\S+) does not have access point} $route_output -> pin_name]} {
      utl::error FLW 222 "functional eco: $route route stopped: $::route_error"
    }
    utl::warn FLW 221 "functional eco: $route route, attempt $attempt: pin $pin_name has no access point"
    set names [pin_area_nets $pin_name]
    set markers stop
  } else {
    set markers [drt::detailed_route_num_drvs]
    utl::info FLW 214 "functional eco: $route route, attempt $attempt: $markers router markers"
    if {$markers == 0} {
      write_list $history [concat [expr {[file exists $history] ? [read_list $history] : {}}] [list "$attempt 0"]]
      return
    }
    set names [marker_nets $route_report]
  }
  set previous [expr {[file exists $history] ? [read_list $history] : {}}]
  write_list $history [concat $previous [list "$attempt $markers"]]
  if {$attempt >= $route_attempts} {
    utl::error FLW 227 "functional eco: $route route ends its last attempt ($attempt) with $markers router markers"
  }
  set counts [lmap line $previous {lindex $line 1}]
  set counts [lsearch -all -inline -not $counts stop]
  if {$markers ne "stop" && [llength $counts] && $markers >= [lindex $counts end]} {
    utl::error FLW 228 "functional eco: $route route, attempt $attempt ends with $markers router markers, no fewer than the attempt before ([lindex $counts end])"
  }
  write_list $reports/${route}_release_$attempt.txt $names
  save_checkpoint ${route}_route_$attempt
  exit 3
}

# ----------------------------------------------------------------------------
# Registers of the start database
# ----------------------------------------------------------------------------
if {$step eq "registers"} {
  read_db $eco_start_dir/$eco_start.odb
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register [$inst getMaster]]} {
      lappend names [$inst getName]
    }
  }
  write_list $reports/start_registers.txt [lsort $names]
  write_list $reports/start_nets.txt [lsort [lmap net [[ord::get_db_block] getNets] {$net getName}]]
  utl::info FLW 200 "functional eco: [llength $names] registers in the start database"
  exit
}

# ----------------------------------------------------------------------------
# Changed cones of the patched netlist
# ----------------------------------------------------------------------------
# A register changes when it is new or when its fan-in reads a new register;
# the patch changes no other logic, which the equivalence check proves. A cone
# ends at registers, clock gates, macros, hardened blocks and ports. Tie cells
# belong to the cone.
if {$step eq "cones"} {
  read_physical_views
  read_verilog $level_dir/1_synth.v
  link_design $design_name
  set block [ord::get_db_block]
  set start [dict create]
  foreach name [read_list $reports/start_registers.txt] {
    dict set start $name 1
  }

  set new_registers {}
  foreach inst [$block getInsts] {
    if {[is_register [$inst getMaster]] && ![dict exists $start [$inst getName]]} {
      lappend new_registers $inst
    }
  }
  if {![llength $new_registers]} {
    utl::error FLW 201 "functional eco: the patched netlist adds no register"
  }

  # Forward from the new registers to the registers that read them
  set changed [dict create]
  foreach inst $new_registers {
    dict set changed [$inst getName] $inst
  }
  set pending [lmap inst $new_registers {[$inst getFirstOutput] getNet}]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_boundary [$inst getMaster]]} {
        if {[is_register [$inst getMaster]]} {
          dict set changed [$inst getName] $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }

  # Backward from each register's data input. A new register's cone is
  # copied. An existing register keeps its own cone and takes the new
  # register that it reads through one more gate (patch step), since copying
  # its cone would replace the whole read multiplexer.
  set cells [dict create]
  set boundary [dict create]
  set registers {}
  dict for {name inst} $changed {
    set data [[$inst findITerm D] getNet]
    set is_new [expr {![dict exists $start $name]}]
    set output [[$inst getFirstOutput] getNet]
    set reads {}
    set visited [dict create]
    set pending [list $data]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set net_name [$net getName]
      if {[dict exists $visited $net_name]} continue
      dict set visited $net_name 1
      set bterms [$net getBTerms]
      set driver [net_driver $net]
      if {[llength $bterms] && $driver eq "NULL"} {
        if {$is_new} {
          dict set boundary $net_name [list port [[lindex $bterms 0] getName] -]
        }
        continue
      }
      if {$driver eq "NULL"} {
        utl::error FLW 202 "functional eco: net $net_name in the cone of $name has no driver"
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if {[is_boundary [$source getMaster]]} {
        set source_new [expr {![dict exists $start $source_name]}]
        if {$source_new} {
          lappend reads $source_name
        }
        if {$is_new} {
          dict set boundary $net_name [list [expr {$source_new ? "new" : "instance"}] $source_name [[$driver getMTerm] getName]]
        }
        continue
      }
      set pins {}
      foreach iterm [$source getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
        if {[$iterm isInputSignal]} {
          lappend pending $pin_net
        }
      }
      if {$is_new} {
        dict set boundary $net_name [list cone $source_name -]
        dict set cells $source_name [list [[$source getMaster] getName] $pins]
      }
    }
    set reads [lsort -unique $reads]
    if {!$is_new && [llength $reads] != 1} {
      utl::error FLW 215 "functional eco: $name reads [llength $reads] new registers; the patch step adds one term"
    }
    lappend registers [list $name [[$inst getMaster] getName] $is_new [$data getName] \
      [expr {$output eq "NULL" ? "" : [$output getName]}] $reads]
  }

  set handle [open $reports/patch_cones.tcl w]
  puts $handle "# Changed cones of $level_dir/1_synth.v, written by flow/functional_eco.tcl"
  puts $handle [list set patch_registers $registers]
  puts $handle [list set patch_cells $cells]
  puts $handle [list set patch_boundary $boundary]
  close $handle
  set new_count [llength [lsearch -all -index 2 $registers 1]]
  utl::info FLW 203 [format "functional eco: %d new and %d changed registers, %d cone cells, %d cone nets" \
    $new_count [expr {[llength $registers] - $new_count}] [dict size $cells] [dict size $boundary]]
  exit
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
if {$step eq "patch"} {
  read_timing_views [lindex $repair_corners 0]
  read_db $eco_start_dir/$eco_start.odb
  source $rc_tcl
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  source $reports/patch_cones.tcl

  # Launch slack of each core clock leaf, on revision B's extracted wires,
  # before any edit
  read_spef -corner [lindex $repair_corners 0] $eco_start_dir/final.[lindex $repair_corners 0].spef
  read_constraints func
  set_case_analysis 0 [get_ports $scan_controls]
  set leaf_slack [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {![dict exists $leaf_slack $leaf] || $slack < [dict get $leaf_slack $leaf]} {
      dict set leaf_slack $leaf $slack
    }
  }
  remove_fillers

  # Every net is routed globally first, since the routed database keeps no
  # global routes, which the incremental router needs; wires stay.
  set route_top [expr {[info exists route_guard_layer] ? $route_guard_layer : $max_routing_layer}]
  set_routing_layers -signal $min_signal_layer-$route_top -clock $min_clock_layer-$route_top
  foreach {layer adjustment} [concat $route_adjustments [expr {[info exists route_guard_layer] ? [list $route_guard_layer 1.0] : {}}]] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  global_route -start_incremental

  set start_insts [$block getInsts]
  set start_names [dict create]
  foreach inst $start_insts {
    dict set start_names [$inst getName] 1
  }

  # Nets of the patch, by their name in the patched netlist
  set net_count 0
  proc patch_net {name} {
    global net_map block eco_net_prefix net_count
    if {![dict exists $net_map $name]} {
      dict set net_map $name [odb::dbNet_create $block ${eco_net_prefix}_$net_count]
      incr net_count
    }
    return [dict get $net_map $name]
  }
  set net_map [dict create]
  dict for {name entry} $patch_boundary {
    lassign $entry kind object pin
    switch $kind {
      port {
        set net [[$block findBTerm $object] getNet]
      }
      instance {
        set inst [$block findInst $object]
        if {$inst eq "NULL"} {
          utl::error FLW 204 "functional eco: $object, which drives $name, is not in the start database"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
          set net [patch_net $name]
          [$inst findITerm $pin] connect $net
        }
      }
      default {
        continue
      }
    }
    dict set net_map $name $net
  }

  # New flops as scan flops, on the patch's nets
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set new_flops {}
  foreach register $patch_registers {
    lassign $register name master is_new data output
    if {!$is_new} continue
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
      utl::error FLW 205 "functional eco: new register $name is a $master, which has no scan twin"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
    [$flop findITerm D] connect [patch_net $data]
    [$flop findITerm QN] connect [patch_net $output]
    lappend new_flops $flop
  }

  # Cone cells
  set cell_count 0
  set new_cells {}
  dict for {name entry} $patch_cells {
    lassign $entry master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] ${eco_cell_prefix}_$cell_count]
    incr cell_count
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend new_cells $inst
  }

  # --------------------------------------------------------------------------
  # Read term of the changed registers
  # --------------------------------------------------------------------------
  # Each changed register keeps its cone, which gives zero for the new
  # register's select, and takes select AND the new register through one OR
  # gate in front of its data pin. The select is decoded from the registers
  # and values that the settings give, from their QN outputs.
  proc register_bits {base} {
    set prefix "${base}\\\["
    set bits [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[string first $prefix $name] != 0} continue
      if {[regexp {^(\d+)\\\]} [string range $name [string length $prefix] end] -> bit]} {
        dict set bits $bit $inst
      }
    }
    return $bits
  }
  proc patch_cell {master inputs output} {
    global block db eco_cell_prefix cell_count new_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] ${eco_cell_prefix}_$cell_count]
    incr cell_count
    foreach {pin net} $inputs {
      [$inst findITerm $pin] connect $net
    }
    set net [patch_net "read_term_$cell_count"]
    [$inst findITerm $output] connect $net
    lappend new_cells $inst
    return $net
  }
  set literals {}
  foreach {base value} $eco_read_select {
    set bits [register_bits $base]
    if {![dict size $bits]} {
      utl::error FLW 216 "functional eco: no register $base in the start database"
    }
    for {set bit 0} {$bit < [dict size $bits]} {incr bit} {
      set inverted [[[dict get $bits $bit] findITerm QN] getNet]
      if {($value >> $bit) & 1} {
        lappend literals [patch_cell INVx1_ASAP7_75t_L [list A $inverted] Y]
      } else {
        lappend literals $inverted
      }
    }
  }
  set gates {2 AND2x2_ASAP7_75t_L 3 AND3x1_ASAP7_75t_L 4 AND4x1_ASAP7_75t_L}
  while {[llength $literals] > 3} {
    set count [expr {min(4, [llength $literals] - 1)}]
    set inputs {}
    foreach pin {A B C D} net [lrange $literals 0 [expr {$count - 1}]] {
      if {$net ne ""} {
        lappend inputs $pin $net
      }
    }
    set literals [concat [list [patch_cell [dict get $gates $count] $inputs Y]] [lrange $literals $count end]]
  }
  set inputs {}
  foreach pin {A B C} net $literals {
    if {$net ne ""} {
      lappend inputs $pin $net
    }
  }
  set select_low [patch_cell [dict get {2 NAND2x1_ASAP7_75t_L 3 NAND3x1_ASAP7_75t_L} [llength $literals]] $inputs Y]
  set select_low [patch_cell BUFx6f_ASAP7_75t_L [list A $select_low] Y]

  # Scan enable of the new flops through a buffer of their own on the port's
  # net, which feeds one buffer. On the nearest start flop's net they made
  # the router take up enable nets of 40 to 60 pins, and the route stalled at
  # 160 markers there (run E3).
  set enable_local [patch_cell BUFx4f_ASAP7_75t_L [list A $enable_net] Y]
  foreach flop $new_flops {
    [$flop findITerm SE] connect $enable_local
  }
  set extended 0
  set anchors [dict create]
  foreach register $patch_registers {
    lassign $register name master is_new data output reads
    if {$is_new} continue
    set source [[[$block findInst [lindex $reads 0]] findITerm QN] getNet]
    set term [patch_cell NOR2x1_ASAP7_75t_L [list A $select_low B $source] Y]
    set pin [[$block findInst $name] findITerm D]
    set old [$pin getNet]
    $pin disconnect
    $pin connect [patch_cell OR2x2_ASAP7_75t_L [list A $old B $term] Y]
    dict set anchors [lindex $new_cells end] [$block findInst $name]
    incr extended
  }
  utl::info FLW 206 [format "functional eco: %d flops and %d cells added, %d registers take the read term" \
    [llength $new_flops] [llength $new_cells] $extended]

  # --------------------------------------------------------------------------
  # Clock leaf
  # --------------------------------------------------------------------------
  # The nearest ungated leaf of the core clock that already clocks the fence
  # or register logic, and whose registers launch no path with less setup
  # slack than the settings give. A gated leaf clocks only while its gate is
  # open, and 32 more sinks make a leaf later.
  proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  proc manhattan {first second} {
    lassign [center $first] x0 y0
    lassign [center $second] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
  }
  proc ungated_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }
  set sum_x 0.0
  set sum_y 0.0
  set points 0
  foreach flop $new_flops {
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq $enable_net} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[dict exists $start_names [$inst getName]] && ![[$inst getMaster] isBlock]} {
          lassign [center $inst] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr points
        }
      }
    }
  }
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[dict exists $start_names [$other_inst getName]] && ![[$other_inst getMaster] isBlock]} {
          lassign [center $other_inst] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr points
        }
      }
    }
  }
  set patch_x [expr {round($sum_x / $points)}]
  set patch_y [expr {round($sum_y / $points)}]

  set leaves [dict create]
  foreach inst $start_insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set owned 0
    foreach pattern $eco_clock_owners {
      if {[string match $pattern [$inst getName]]} {
        set owned 1
        break
      }
    }
    if {!$owned} continue
    set clock [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$clock getName]] || [ungated_root $clock] ne $eco_scan_domain} continue
    if {![dict exists $leaf_slack [$clock getName]] || [dict get $leaf_slack [$clock getName]] < $eco_leaf_launch_slack} continue
    set driver [net_driver $clock]
    lassign [center [$driver getInst]] x y
    dict set leaves [$clock getName] [list $clock [expr {abs($x - $patch_x) + abs($y - $patch_y)}]]
  }
  if {![dict size $leaves]} {
    utl::error FLW 207 "functional eco: no ungated $eco_scan_domain leaf clocks the fence or register logic"
  }
  set leaf [lindex [lsort -real -index 1 [dict values $leaves]] 0 0]
  set leaf_driver [[net_driver $leaf] getInst]
  utl::info FLW 208 [format "functional eco: new flops' buffers on leaf %s of %s, %.1f um from the patch's centre, launch slack %.1f ps (%d leaves)" \
    [$leaf getName] [$leaf_driver getName] [expr {[lindex [dict get $leaves [$leaf getName]] 1] / double($dbu)}] \
    [dict get $leaf_slack [$leaf getName]] [dict size $leaves]]

  # --------------------------------------------------------------------------
  # Placement of the new cells
  # --------------------------------------------------------------------------
  # Each new cell starts at the mean of the cells it connects to. The OR
  # gate in front of a changed register's data pin starts at that register,
  # since a wire between them lengthens a path that had 40.6 ps of setup
  # slack (run E2: the driver's load went from 0.6 to 3.7 fF, and
  # read_data[28] read -38.9 ps at SS before repair). Start
  # cells are LOCKED, so only new cells move in legalisation, and each new
  # cell keeps a site free on both sides, so that its pins can be reached
  # (run E2 ended its route with 194 markers among packed new cells).
  set new_insts [concat $new_flops $new_cells]
  foreach inst $new_insts {
    $inst setLocation $patch_x $patch_y
  }
  dict for {gate register} $anchors {
    $gate setLocation {*}[$register getLocation]
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_insts {
      if {[dict exists $anchors $inst]} continue
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $enable_net || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} continue
          lassign [center $other_inst] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} continue
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
    }
  }
  foreach inst $new_insts {
    $inst setPlacementStatus PLACED
  }
  foreach inst $start_insts {
    if {[$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -instances [get_cells ${eco_cell_prefix}_*] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells ${eco_cell_prefix}_*] -left 0 -right 0
  foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose


  # --------------------------------------------------------------------------
  # Clock buffers of the new flops
  # --------------------------------------------------------------------------
  # Hung straight on their leaf, the 32 flops gave 128.54 ps of clock slew at
  # TT against 60 ps (sign-off S39 of run R6, clknet_leaf_18_core_clk_south,
  # 31.7 um from the patch's centre). They get buffers of their own instead,
  # as the top's spare flops do: the first beside the leaf's driver, so that
  # the leaf sees one more input pin, then one every 20 um toward the flops,
  # and a final buffer for each group of flops. A BUFx2 on 16 flops read 54.8
  # and 56.6 ps at TT in a trial (11 to 13 fF each), too close to the limit,
  # so a final buffer takes at most 8 flops.
  set clock_buffer_cell  BUFx2_ASAP7_75t_L
  set clock_buffer_reach 20.0
  set flops_per_buffer   8
  set clock_buffers {}
  proc clock_buffer {x y input} {
    global block db clock_buffer_cell clock_buffers
    set index [llength $clock_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer_cell] eco_clock_buffer_$index]
    set net [odb::dbNet_create $block eco_clock_net_$index]
    $net setSigType CLOCK
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    lappend clock_buffers $buffer
    return $net
  }

  set centre_x 0
  set centre_y 0
  foreach flop $new_flops {
    lassign [center $flop] x y
    incr centre_x $x
    incr centre_y $y
  }
  set centre_x [expr {$centre_x / [llength $new_flops]}]
  set centre_y [expr {$centre_y / [llength $new_flops]}]

  # Trunk from the leaf's driver. A step that falls on a macro is left out
  # and its wire runs over the macro: in run R6 the leaf's driver stood west
  # of u_log_collector.u_log_high.u_macro and the flops east of it, and the
  # legaliser put the second buffer back beside the first.
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  lassign [center $leaf_driver] driver_x driver_y
  set span_x [expr {$centre_x - $driver_x}]
  set span_y [expr {$centre_y - $driver_y}]
  set span   [expr {abs($span_x) + abs($span_y)}]
  set steps  [expr {max(1, int(ceil($span / ($clock_buffer_reach * $dbu))))}]
  set trunk  $leaf
  for {set k 0} {$k < $steps} {incr k} {
    set along [expr {$k * $span / double($steps)}]
    set x [expr {$driver_x + ($span_x < 0 ? -1 : 1) * min($along, abs($span_x))}]
    set y [expr {$driver_y + ($span_y < 0 ? -1 : 1) * max(0, $along - abs($span_x))}]
    set covered 0
    foreach box $macro_boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set covered 1
      }
    }
    if {$k > 0 && $covered} continue
    set trunk [clock_buffer $x $y $trunk]
  }

  # Final buffers, one for each run of flops along the longer side of their
  # spread
  set xs [lmap flop $new_flops {lindex [center $flop] 0}]
  set ys [lmap flop $new_flops {lindex [center $flop] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap flop $new_flops {list $flop [lindex [center $flop] $axis]}]]
  set groups [expr {int(ceil([llength $new_flops] / double($flops_per_buffer)))}]
  set group_size [expr {int(ceil([llength $new_flops] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lmap entry [lrange $ordered [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]] {lindex $entry 0}]
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [center $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set net [clock_buffer [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $trunk]
    foreach flop $members {
      [$flop findITerm CLK] connect $net
    }
  }
  utl::info FLW 217 [format "functional eco: %d clock buffers from %s, %d on a %.1f um trunk, %d final for %d flops" \
    [llength $clock_buffers] [$leaf getName] [expr {[llength $clock_buffers] - $groups}] [expr {$span / double($dbu)}] \
    $groups [llength $new_flops]]

  # Only the buffers move in this legalisation.
  set locked {}
  foreach inst [concat $start_insts $new_insts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [get_cells eco_clock_buffer_*] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells eco_clock_buffer_*] -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set new_insts [concat $new_insts $clock_buffers]

  # --------------------------------------------------------------------------
  # Scan
  # --------------------------------------------------------------------------
  # The new flops join the core clock chain as one run, at the link between
  # two chain neighbours nearest to them, and in nearest-neighbour order
  # from that link. Revision B keeps revision A's chains and their report.
  set chain_report $eco_chain_dir/reports/scan_chains.txt
  set handle [open $chain_report]
  set report_lines [split [read $handle] "\n"]
  close $handle
  set chain ""
  set order {}
  set in_chain ""
  foreach line $report_lines {
    if {[regexp {^(\d+)\s+(\S+)\s+\d+\s+\S+\s+\S+\s+\S+\s+(\S+)\s} $line -> number domain owner]
        && $domain eq $eco_scan_domain && $owner eq "-"} {
      set chain $number
    }
    if {[regexp {^chain (\d+)$} $line -> number]} {
      set in_chain $number
      continue
    }
    if {$in_chain ne "" && $in_chain eq $chain && [string trim $line] ne ""} {
      lappend order [string trim $line]
    }
  }
  if {$chain eq "" || ![llength $order]} {
    utl::error FLW 209 "functional eco: no $eco_scan_domain chain in $chain_report"
  }
  set flop_x 0.0
  set flop_y 0.0
  foreach flop $new_flops {
    lassign [center $flop] x y
    set flop_x [expr {$flop_x + $x / double([llength $new_flops])}]
    set flop_y [expr {$flop_y + $y / double([llength $new_flops])}]
  }
  set best ""
  for {set k 0} {$k < [llength $order] - 1} {incr k} {
    set first  [$block findInst [lindex $order $k]]
    set second [$block findInst [lindex $order [expr {$k + 1}]]]
    if {$first eq "NULL" || $second eq "NULL"} {
      utl::error FLW 210 "functional eco: chain $chain names [lindex $order $k] or its successor, not in the database"
    }
    lassign [center $first] x0 y0
    lassign [center $second] x1 y1
    set distance [expr {abs($x0 - $flop_x) + abs($y0 - $flop_y) + abs($x1 - $flop_x) + abs($y1 - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
  }
  set before [$block findInst [lindex $order $best]]
  set after  [$block findInst [lindex $order [expr {$best + 1}]]]
  lassign [center $before] x y
  set left $new_flops
  set run {}
  while {[llength $left]} {
    set nearest 0
    set nearest_distance ""
    for {set k 0} {$k < [llength $left]} {incr k} {
      lassign [center [lindex $left $k]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $k
        set nearest_distance $distance
      }
    }
    set flop [lindex $left $nearest]
    set left [lreplace $left $nearest $nearest]
    lappend run $flop
    lassign [center $flop] x y
  }
  set scan_input [$after findITerm SI]
  set previous [$scan_input getNet]
  set link_net $previous
  $scan_input disconnect
  foreach flop $run {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $scan_input connect $previous

  # Wire of the new links, in place of the link that the run splits
  set links [concat [list $before] $run [list $after]]
  set added_wire [expr {-[manhattan $before $after]}]
  foreach first [lrange $links 0 end-1] second [lrange $links 1 end] {
    set added_wire [expr {$added_wire + [manhattan $first $second]}]
  }
  set added_wire [expr {$added_wire / double([$block getDbUnitsPerMicron])}]
  utl::info FLW 211 [format "functional eco: %d flops join chain %s after %s, %+.1f um of chain" \
    [llength $run] $chain [$before getName] $added_wire]

  # Chain report with the new run in place
  set handle [open $reports/scan_chains.txt w]
  puts $handle "# Scan chains of [$block getName] after the functional ECO, written by flow/functional_eco.tcl"
  set in_chain ""
  foreach line [lrange $report_lines 1 end] {
    if {[regexp {^chain (\d+)$} $line -> number]} {
      set in_chain $number
    }
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(.*)$} $line \
           -> number domain length wire scan_in scan_out owner ends] && $number eq $chain} {
      set line [format "%-6d %-10s %7d %9.1f %-12s %-12s %-12s %s" $number $domain [expr {$length + [llength $run]}] \
        [expr {$wire + $added_wire}] $scan_in $scan_out $owner $ends]
    }
    puts $handle $line
    if {$in_chain eq $chain && $line eq [$before getName]} {
      foreach flop $run {
        puts $handle [$flop getName]
      }
    }
  }
  close $handle

  # --------------------------------------------------------------------------
  # Lists for the frozen comparison
  # --------------------------------------------------------------------------
  write_list $reports/patch_added_flops.txt [lsort [lmap flop $new_flops {$flop getName}]]
  write_list $reports/patch_added_cells.txt [lmap inst [concat $new_cells $clock_buffers] {$inst getName}]

  # --------------------------------------------------------------------------
  # Routing
  # --------------------------------------------------------------------------
  # The nets of new cells and the scan link that the run splits lose their
  # wires and are routed again. Only these nets change.
  set changed [dict create]
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict set changed [$link_net getName] $link_net
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_list $reports/patch_rerouted.txt [lsort [dict keys $changed]]
  utl::info FLW 212 "functional eco: [dict size $changed] nets to route"

  overlap_report $new_insts $changed "new cells"
  tee -variable route_output {
    global_route -end_incremental -allow_congestion -verbose
  }
  if {[regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_output -> overflow]} {
    utl::info FLW 213 "functional eco: global route overflow $overflow"
  }
  global_connect
  save_checkpoint 5_1_patch_placed

  route_attempt patch 1
  report_stage patch "drc=0"
  save_checkpoint 5_1_patch
  exit
}

# ----------------------------------------------------------------------------
# Overlap stop on a placed patch
# ----------------------------------------------------------------------------
# The stop before the patch's first route, run again on a placed patch
# database (ECO_PLACED). With ECO_CASE set to moved, one new flop is first
# moved half a row up, across a supply rail, and the stop must trip.
if {$step eq "overlaps"} {
  read_db $::env(ECO_PLACED)
  set block [ord::get_db_block]
  set changed [dict create]
  foreach name [read_list $reports/patch_rerouted.txt] {
    dict set changed $name 1
  }
  set flops [lmap name [read_list $reports/patch_added_flops.txt] {find_named Inst $name}]
  set new_insts [concat $flops [lmap name [read_list $reports/patch_added_cells.txt] {find_named Inst $name}]]
  if {[info exists ::env(ECO_CASE)] && $::env(ECO_CASE) eq "moved"} {
    set flop [lindex $flops 0]
    set box [$flop getBBox]
    set here_y [$box yMin]
    set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
    $flop setLocation [$box xMin] [expr {$here_y + $half_row}]
    utl::info FLW 241 [format "functional eco: case moved: %s up by %.3f um" [$flop getName] \
      [expr {$half_row / double([$block getDbUnitsPerMicron])}]]
  }
  overlap_report $new_insts $changed "new cells"
  exit
}

# ----------------------------------------------------------------------------
# Later attempts of a route
# ----------------------------------------------------------------------------
# A new session from the last attempt's database, with the nets that it
# left to take out, and the timing that the first attempt's stage reports.
if {$step eq "route"} {
  set route   $::env(ECO_ROUTE)
  set attempt $::env(ECO_ATTEMPT)
  set last    [expr {$attempt - 1}]
  if {$route eq "patch"} {
    open_checkpoint patch_route_$last [lindex $repair_corners 0]
    read_spef -corner [lindex $repair_corners 0] $eco_start_dir/final.[lindex $repair_corners 0].spef
    read_constraints func
    set_case_analysis 0 [get_ports $scan_controls]
  } else {
    set eco_mode [string range $route 4 end]
    open_checkpoint ${route}_route_$last $repair_corners
    estimate_parasitics -placement
    foreach corner $repair_corners {
      read_spef -corner $corner $level_dir/eco.spef
    }
    read_constraints $eco_mode
    if {$eco_mode eq "func"} {
      set_case_analysis 0 [get_ports $scan_controls]
    }
  }
  take_out_nets [read_list $reports/${route}_release_$last.txt] "$route route, attempt $last"
  route_attempt $route $attempt
  if {$route eq "patch"} {
    report_stage patch "drc=0"
    save_checkpoint 5_1_patch
  } else {
    report_stage $route "drc=0"
    save_checkpoint 5_3_eco
  }
  exit
}

# ----------------------------------------------------------------------------
# Every mode after the repairs
# ----------------------------------------------------------------------------
# The repaired and routed database on its own extraction, one session for
# each mode and corner that sign-off checks, as sign-off and the final
# reports read them: a setup or hold miss at any of them stops the stage.
# With both repair corners in one session, R9's ECO read -60.6 ps at SS
# where S46 read -62.8 ps, and trial P35's shift mode +7.7 ps of hold at FF
# where its final report read +9.1 ps.
if {$step eq "check_extract"} {
  open_checkpoint 5_3_eco [lindex $repair_corners 0]
  set bare [lmap net [bare_nets] {$net getName}]
  if {[llength $bare]} {
    utl::error FLW 261 "functional eco check: [llength $bare] nets without wires: [lrange $bare 0 9]"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $level_dir/eco_check.spef
  file delete -force $design_name.totCap
  exit
}
if {$step eq "check"} {
  set check_mode   $::env(ECO_MODE)
  set check_corner $::env(ECO_CORNER)
  open_checkpoint 5_3_eco $check_corner
  read_spef -corner $check_corner $level_dir/eco_check.spef
  read_constraints $check_mode
  if {$check_mode eq "func"} {
    set_case_analysis 0 [get_ports $scan_controls]
  }
  check_mode_slacks "functional eco check" $check_mode $check_corner
  exit
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# One repair round for each mode, the first on the patch's routed database.
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own. The same session times the other mode on
# the new parasitics and lists the nets that the repair must leave alone
# for that mode's setup (flow/mode_guard.tcl).
set eco_mode   $::env(ECO_MODE)
set eco_source [expr {$eco_mode eq [lindex $eco_repair_modes 0] ? "5_1_patch" : "5_3_eco"}]
if {$step eq "extract"} {
  open_checkpoint $eco_source [lindex $repair_corners 0]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $level_dir/eco.spef
  file delete -force $design_name.totCap
  read_spef -corner [lindex $repair_corners 0] $level_dir/eco.spef
  set other_mode [guard_mode $eco_mode $eco_repair_modes]
  read_constraints $other_mode
  if {$other_mode eq "func"} {
    set_case_analysis 0 [get_ports $scan_controls]
  }
  write_guard_nets $reports/eco_${eco_mode}_guard.txt $mode_setup_guard
  exit
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Hold buffers and threshold swaps in place only. Every cell of the database
# is LOCKED through legalisation, so that only the new buffers are placed.
open_checkpoint $eco_source $repair_corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set route_top [expr {[info exists route_guard_layer] ? $route_guard_layer : $max_routing_layer}]
set_routing_layers -signal $min_signal_layer-$route_top -clock $min_clock_layer-$route_top
foreach {layer adjustment} [concat $route_adjustments [expr {[info exists route_guard_layer] ? [list $route_guard_layer 1.0] : {}}]] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
global_route -start_incremental
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner $corner $level_dir/eco.spef
}
read_constraints $eco_mode
if {$eco_mode eq "func"} {
  set_case_analysis 0 [get_ports $scan_controls]
}
set guarded [apply_guard $reports/eco_${eco_mode}_guard.txt]

proc corner_slacks {stage} {
  global repair_corners eco_mode
  foreach corner $repair_corners {
    utl::info FLW 230 [format "%s %s %-6s setup %7.1f ps (%9.1f), hold %7.1f ps (%9.1f)" $stage $eco_mode $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}
corner_slacks before

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_limit \
  -max_utilization $max_utilization

# One threshold swap on the worst path of each endpoint below the setup
# margin. repair_timing's swap move went on past the margin: 5 swaps on six
# read_data endpoints in one trial, 64 in another whose main loop stopped
# at +0.6 ps (run P33).
proc swap_once_per_path {margin report} {
  global slvt_cells
  set block [ord::get_db_block]
  set faster {R {L SL} L {SL} SL {}}
  unset_dont_use [get_lib_cells $slvt_cells]
  proc end_slack {end} {
    get_property [find_timing_paths -path_delay max -to $end -group_path_count 1 -endpoint_path_count 1] slack
  }
  set ends [lmap path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin] {get_property $path_end endpoint}]
  set lines [list [format "%-40s %9s %-34s %-26s %-26s %9s" endpoint slack cell from to after]]
  set swaps 0
  foreach end $ends {
    set path_end [find_timing_paths -path_delay max -to $end -group_path_count 1 -endpoint_path_count 1]
    set slack [get_property $path_end slack]
    if {$slack >= $margin} continue
    # The path's cells are listed before any swap, since a swap frees the
    # path's points.
    set names {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[catch {get_full_name [get_cells -of_objects $pin]} name] || $name eq ""} continue
      lappend names $name
    }
    set best {}
    set best_slack $slack
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      # Registers keep their flavour, for hold, and a delay cell has no faster
      # twin of its layout.
      if {[is_register [$inst getMaster]] || [string match HB* $master]} continue
      if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> family vt]} continue
      foreach flavour [dict get $faster $vt] {
        set twin [lindex [get_lib_cells -quiet */${family}_ASAP7_75t_$flavour] 0]
        if {$twin eq ""} continue
        replace_cell $name $twin
        set trial [end_slack $end]
        replace_cell $name [lindex [get_lib_cells */$master] 0]
        if {$trial > $best_slack} {
          set best [list $name $master $twin]
          set best_slack $trial
        }
      }
    }
    if {![llength $best]} {
      lappend lines [format "%-40s %9.1f %-34s" [get_full_name $end] $slack "no faster twin on the path"]
      continue
    }
    lassign $best name from to
    replace_cell $name $to
    incr swaps
    lappend lines [format "%-40s %9.1f %-34s %-26s %-26s %9.1f" [get_full_name $end] $slack $name $from \
      [get_name $to] [end_slack $end]]
  }
  set_dont_use [get_lib_cells $slvt_cells]
  write_list $report $lines
  return $swaps
}
set swaps 0
if {[worst_slack -max] < $eco_setup_margin} {
  set swaps [swap_once_per_path $eco_setup_margin $reports/eco_${eco_mode}_swaps.txt]
  if {[worst_slack -max] < 0} {
    utl::error FLW 234 [format "functional eco: setup %.1f ps after one threshold swap on each path (%s)" \
      [worst_slack -max] $reports/eco_${eco_mode}_swaps.txt]
  }
}
utl::info FLW 235 "functional eco: $eco_mode repair swapped $swaps cells, one on each path below $eco_setup_margin ps"
corner_slacks repaired
clear_guard $guarded

# The start cells are locked again before legalisation, in case a repair
# left one PLACED.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Hold buffers, whose kept wires are taken out below as the patch's are
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend buffers $inst
  }
}

# Wires of the new buffers' nets; a threshold swap in place keeps its wires,
# since the flavours of a cell share their layout.
proc cell_family {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
  return $family
}
set changed [dict create]
set added 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] was_location was_master
    if {$was_master eq [lindex $now 1] && $was_location eq [lindex $now 0]} continue
    if {$was_location ne [lindex $now 0] || [cell_family $was_master] ne [cell_family [lindex $now 1]]} {
      utl::error FLW 231 "functional eco: repair moved or resized $name ($was_master at $was_location, now $now)"
    }
    incr swapped
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 232 "functional eco: $eco_mode repair added $added cells and swapped $swapped in place, [dict size $changed] nets to route"
if {[llength $buffers]} {
  overlap_report $buffers $changed "$eco_mode hold buffers"
}
global_route -end_incremental -allow_congestion
global_connect
# A trial buffer that the repair takes back reconnects its net's pins, and
# the incremental global route then drops that net's wires: trial P35's
# shift round added nothing and left g_edge[0].u_east.slice_valid and
# _00195_ without wires. Such nets are routed with the round's own.
set bare [lmap net [bare_nets] {$net getName}]
foreach name $bare {
  dict set changed $name [$block findNet $name]
}
if {[llength $bare]} {
  utl::info FLW 260 "functional eco: $eco_mode repair left [llength $bare] nets without wires, routed with the round: [lrange $bare 0 9]"
}
write_list $reports/eco_${eco_mode}_rerouted.txt [lsort [dict keys $changed]]
# A round that changed nothing is not routed: a detailed route of the whole
# block finds work outside the patch.
if {[dict size $changed]} {
  route_attempt eco_$eco_mode 1
}
report_stage eco_$eco_mode "drc=0"
save_checkpoint 5_3_eco
