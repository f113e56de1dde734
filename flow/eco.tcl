# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/common.tcl
source flow/checks.tcl
source flow/mode_guard.tcl
set ::clock_tree_built 1
set reports $level_dir/reports

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The stage runs up to three rounds, one for each setup margin that the
# level gives. A later round starts from the previous round's routed result
# and repairs what that routing cost, which the estimates cannot foresee.
set eco_round  $::env(ECO_ROUND)
if {$eco_round > [llength $eco_setup_margins]} {
  exit
}
set eco_setup_margin [lindex $eco_setup_margins [expr {$eco_round - 1}]]
set eco_source [expr {$eco_round == 1 ? "5_2_detail_route" : "5_3_eco"}]

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own. The platform has one set of extraction
# rules, so every corner reads the same SPEF. The round repairs in
# functional mode; the same session times shift mode on the new parasitics
# and lists the nets that the repair must leave alone for its setup
# (flow/mode_guard.tcl).
if {$::env(ECO_STEP) eq "extract"} {
  open_checkpoint $eco_source [lindex $repair_corners 0]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $level_dir/eco.spef
  file delete -force $design_name.totCap
  read_spef -corner [lindex $repair_corners 0] $level_dir/eco.spef
  read_constraints [guard_mode func {func shift}]
  write_guard_nets $reports/eco${eco_round}_guard.txt $mode_setup_guard
  exit
}

# ----------------------------------------------------------------------------
# Port register balance
# ----------------------------------------------------------------------------
# The tree stage balances its taps on placement estimates. The east column's
# feed, about 500 um of wire, read 374 ps there and 177 ps routed at SS, so
# the voted_flit registers arrived 38 ps before the mean and the port skew
# was 53.6 ps against 47.15 ps (run S8 on P24). Each round compares every
# tap's port registers on the extracted parasitics with the mean of every
# register, which the port budgets count from: the port registers' own mean
# read 6.8 ps early at revision A of run R6. Late taps lose delay cells,
# then early ones get delay cells behind them, the nearest whole number of
# steps to the mean. A level turns the step on by naming the cell
# (port_balance_cell) in its settings.
source flow/port_registers.tcl

# Each clock tap with port registers below it, through buffers and gates,
# and the offset of their mean latency from the mean of every register.
proc tap_port_offsets {corner} {
  set block [ord::get_db_block]
  worst_slack -max
  set ports [port_register_pins core_clk]
  set mean [mean_clock_arrival core_clk $corner]
  set offsets [dict create]
  foreach tap [$block getInsts] {
    set name [$tap getName]
    if {![string match clock_tap_* $name] || [string match clock_tap_root_* $name]} continue
    set found {}
    set pending [list [[$tap findITerm Y] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $ports [$inst getName]]} {
          lappend found [dict get $ports [$inst getName]]
          continue
        }
        if {![regexp {^(BUF|ICG|INV)} [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {![llength $found]} continue
    set times [lmap pin $found {clock_arrival $pin core_clk $corner}]
    dict set offsets $name [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]]
  }
  if {![dict size $offsets]} {
    utl::error FLW 120 "port register balance: no port register under a clock tap"
  }
  return [list $mean $offsets]
}

proc port_register_balance {cell step prefix corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [tap_port_offsets $corner] mean offsets
  set inserted 0
  dict for {name entry} $offsets {
    lassign $entry count offset
    set stages [expr {max(0, int(floor(-$offset / $step + 0.5)))}]
    utl::info FLW 121 [format "port registers under %-24s %4d, %+6.1f ps from the mean, %d delay cells" \
      $name $count $offset $stages]
    # The delay cells go behind the tap, on its output net, and not ahead of
    # it: a cell ahead of the tap changes the tap's input net, which can be a
    # routed feed of 150 um and more, and the session then times that whole
    # net on a placement estimate in place of its extraction. In run P30's
    # revision B the east column's feed (net7593, 24 fF of wire, six taps)
    # was estimated so after one cell ahead of clock_tap_east2_gated, every
    # tap on it came late, and 1,116 endpoints missed hold at FF (to
    # -47.0 ps), which round 1 then mended with 1,115 endpoint delay cells.
    set tap [$block findInst $name]
    lassign [$tap getLocation] x y
    for {set i 0} {$i < $stages} {incr i} {
      insert_buffer -buffer_cell $cell -net [[[$tap findITerm Y] getNet] getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
      incr inserted
    }
  }
  utl::info FLW 122 [format "port register balance: mean %.1f ps of every register, %d delay cells" $mean $inserted]
}

# A late tap loses delay cells: first those that earlier rounds put behind
# it, then those that the tree stage put ahead of it, nearest the tap first.
# The tree stage pads near taps up to the latest tap's estimate, which the
# long feeds lose once routed (the east feed read 374 ps estimated and 177 ps
# routed), so the near taps come late: in run R6 the south gated tap, padded
# with nine cells, read 58.8 to 72.0 ps after the mean in every round. The
# first cell ahead of the tap stays, so that the routed feed keeps its pins.
# Cells are removed in the database before the global routes are built,
# since the resizer's removal stopped on the incremental routes (GRT-0703),
# and the net that takes over a removed cell's loads loses its wires.
proc port_register_unpad {step corner} {
  set block [ord::get_db_block]
  lassign [tap_port_offsets $corner] mean offsets
  set removed 0
  dict for {name entry} $offsets {
    lassign $entry count offset
    set stages [expr {int(floor($offset / $step + 0.5))}]
    if {$stages <= 0} continue
    set tap [$block findInst $name]
    set done 0
    while {$done < $stages} {
      set loads [lmap iterm [[[$tap findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {set iterm} else continue
      }]
      set cell [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || ![string match eco*_clock_delay* [$cell getName]]} {
        set cell [delay_driver [[$tap findITerm A] getNet]]
        if {$cell eq "" || [delay_driver [[$cell findITerm A] getNet]] eq ""} break
      }
      remove_delay_cell $cell
      incr done
    }
    utl::info FLW 158 [format "port registers under %-24s %4d, %+6.1f ps from the mean, %d of %d delay cells removed" \
      $name $count $offset $done $stages]
    incr removed $done
  }
  return $removed
}

proc delay_driver {net} {
  global clock_delay_cell
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $clock_delay_cell && [string match *clock_delay* [$inst getName]]
        && [llength [$net getITerms]] == 2} {
      return $inst
    }
  }
  return ""
}

proc remove_delay_cell {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  odb::dbInst_destroy $cell
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  lappend ::balance_nets [$input getName]
}

open_checkpoint $eco_source $repair_corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Late port taps, on the extracted parasitics. The session then estimates
# every net again, so that the parasitics that the repair keeps in step
# start from the edited database.
set balance_nets {}
if {[info exists port_balance_cell]} {
  estimate_parasitics -placement
  foreach corner $repair_corners {
    read_spef -corner $corner $level_dir/eco.spef
  }
  read_constraints func
  set removed [port_register_unpad $clock_delay_step [lindex $repair_corners 0]]
  utl::info FLW 159 "port register balance: $removed delay cells removed from late taps"
}

# The routed database keeps no global routes, which the incremental router
# needs for the nets that the repair touches, so every net is routed globally
# again first; the wires stay. Nets that the repair changes are estimated
# from placement, and the extracted SPEF, read after the estimate, stands for
# every other net.
# A level whose settings name a guard layer routes globally up to it with
# its capacity at zero: the global router takes the top layer of its range as
# blocked over a hardened block, so the top's M7 could not cross the slices
# (run P20: -1,269 ps at global route without the guard, -38 ps with it, on
# one tree). No wire is drawn on the guard layer.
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
# The constraints come after the parasitics. The port budgets name the
# register nearest the mean clock arrival (at_mean_arrival), and that
# register is chosen once, when the SDC is read: chosen on the estimates, it
# was 9 ps late at FF on the extracted slice, so hold at the plane inputs
# read +6.7 ps where sign-off read -2.5 ps (run S5 on P19).
read_constraints func
set guarded [apply_guard $reports/eco${eco_round}_guard.txt]

proc corner_slacks {stage} {
  global repair_corners
  foreach corner $repair_corners {
    utl::info FLW 110 [format "%s %-6s setup %7.1f ps (%9.1f), hold %7.1f ps (%9.1f)" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}
corner_slacks before

# ----------------------------------------------------------------------------
# Delay cells at failing endpoints
# ----------------------------------------------------------------------------
# An endpoint that misses hold on the extracted parasitics gets a delay cell
# right in front of its pin, ahead of the hold repair, where setup leaves
# room. The repair alone buffered a side branch of the driving net instead,
# whose new estimate read +27.0 ps where routing gave -3.5 ps again (run P22,
# fault_late to a west-column scan input, both ECO rounds). A level turns the
# step on by naming the cell (endpoint_delay_cell) in its settings. Names
# are given, since insert_buffer without them stops with a segmentation
# fault; the database makes them unique.
proc endpoint_delay_cells {cell setup_room prefix} {
  global repair_corners
  set pins {}
  foreach corner $repair_corners {
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                   -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      if {[get_property $pin is_port]} continue
      dict set pins [get_full_name $pin] $pin
    }
  }
  set inserted 0
  set skipped 0
  dict for {name pin} $pins {
    if {[get_property $pin slack_max] < $setup_room} {
      incr skipped
      continue
    }
    # At the pin itself: a hardened block's origin can lie far from it.
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted \
      -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    incr inserted
  }
  utl::info FLW 118 "delay cells at failing hold endpoints: $inserted inserted, $skipped left to the repair for want of setup room"
}

# ----------------------------------------------------------------------------
# Repeaters on long wires that miss the slew limit
# ----------------------------------------------------------------------------
# repair_design judges a wire by its placement estimate and left a 130 um
# wire with 40 fF (place5743 to place5742) at 326.9 ps against 320 ps on the
# extracted slice, reporting it repaired with no change (run S5 on P19,
# ECO rounds of P23). Each load pin that misses the limit on the extracted
# parasitics, at least min_um from its driver, gets a repeater halfway.
proc slew_violators {} {
  report_check_types -max_slew -violators
}
proc slew_repeaters {cell min_um prefix} {
  # tee reads flags in its command too, so the report sits in a procedure.
  tee -variable ::slew_report slew_violators
  set slew_report $::slew_report
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  set short 0
  foreach line [split $slew_report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    if {[string first / $name] < 0} continue
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} continue
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set from [[sta::sta_to_db_pin [lindex $drivers 0]] getBBox]
    set to   [[sta::sta_to_db_pin $pin] getBBox]
    set dx [expr {double([$to xCenter] - [$from xCenter]) / $dbu}]
    set dy [expr {double([$to yCenter] - [$from yCenter]) / $dbu}]
    if {abs($dx) + abs($dy) < $min_um} {
      incr short
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted \
      -location [list [expr {double([$from xCenter]) / $dbu + $dx / 2}] [expr {double([$from yCenter]) / $dbu + $dy / 2}]]
    incr inserted
  }
  utl::info FLW 119 "slew: $inserted repeaters on long wires, $short short ones left to the repair"
}

# ----------------------------------------------------------------------------
# Instances before the repair
# ----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Balance first, then time: the SDC chose its reference register (the one
# nearest the mean clock arrival) when it was read above, and the balance
# moves the arrivals, so the SDC is read again after it, and the delay cells
# at hold endpoints and the repair below work on budgets that count from the
# balanced tree.
if {[info exists port_balance_cell]} {
  port_register_balance $port_balance_cell $clock_delay_step eco${eco_round}_clock_delay [lindex $repair_corners 0]
  read_constraints func
  corner_slacks balanced
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold first with margin, then setup without losing the hold repair. Scan is
# held off as in functional mode. The margin covers the hold that the
# extracted slice lost against its global-route estimate.
set eco_hold_margin 10
set_case_analysis 0 [get_ports $scan_controls]
repair_design -slew_margin 5 -cap_margin 5 -max_utilization $max_utilization
slew_repeaters BUFx4_ASAP7_75t_R 20 eco${eco_round}_slew
if {[info exists endpoint_delay_cell]} {
  endpoint_delay_cells $endpoint_delay_cell $endpoint_setup_room eco${eco_round}_hold_end
}
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
}
repair_timing -hold -hold_margin $eco_hold_margin \
  -max_buffer_percent $hold_buffer_limit -max_utilization $max_utilization

# Setup by sizing and threshold swaps, SLVT allowed here only. Buffer
# removal stops with GRT-0703 on the incremental routes, and new buffers
# with RSZ-0074, so both are left out.
unset_dont_use [get_lib_cells $slvt_cells]
# Pin swaps are left out too: a swapped net keeps guides and wires to its
# old pin, so the next repair could not build its tree (RSZ-0074 after
# GRT-0304, ECO round 3 of run P23), and the wires here are kept by master
# and place, which a swap leaves alone.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization $max_utilization \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
set_dont_use [get_lib_cells $slvt_cells]
repair_timing -hold -hold_margin $eco_hold_margin \
  -max_buffer_percent $hold_buffer_limit -max_utilization $max_utilization
corner_slacks repaired
clear_guard $guarded

# Cells that the repair left alone are locked while the new and resized ones
# are legalised, so that no kept cell moves and its wires stay. In run R4
# the legalisation moved 509 kept hold cells at revision A and 892 at
# revision B, up to 11 um, and the west tap's delay chain by up to 3.9 um.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 114 "[llength $locked] kept cells locked through the legalisation"
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
# A net that touches a new, moved or resized instance loses its wires, so
# the router routes it again from its new guides. A threshold swap in place
# keeps them: the flavours of a cell share their layout, so its wires still
# fit. Rerouted with the rest, the 192 swaps and 355 hold buffers of round 1
# (run P23) made 2,110 nets detour, and setup went from +8.4 ps estimated to
# -103.0 ps routed. A stop at a pin without access (DRT-1231), which kept
# wires once caused, is handled by the route below.
proc cell_family {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
  return $family
}
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] was_location was_master
      lassign $now location master
      if {$was_location eq $location && [cell_family $was_master] eq [cell_family $master]} {
        incr swapped
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach name $balance_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed $name $net
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 111 "[dict size $changed] nets changed by the repair; $swapped threshold swaps in place keep their wires"

# The slice's denser M5 straps leave the incremental routes a few overflowed
# edges around new hold buffers (GRT-0232), which detailed routing clears.
tee -variable route_output {
  global_route -end_incremental -allow_congestion -verbose
}
if {[regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_output -> overflow]} {
  utl::info FLW 113 "eco global route overflow $overflow"
}
global_connect

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The router can stop at a pin that lost its access points to a neighbour's
# kept wires (DRT-1231, run P19 on a scan input beside a moved hold buffer).
# The wires of every net on that cell and on the cells within a micron of it
# are taken out, and the router starts again; each such stop is logged.
proc release_pin_area {pin_name} {
  set block [ord::get_db_block]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 115 "eco route: no instance $inst_name for pin $pin_name"
  }
  set margin [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set released 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  utl::info FLW 116 "eco route: pin $pin_name had no access point; wires of $released nets around it taken out"
}

set drc_report $reports/eco_route.drc.rpt
set_routing_layers -signal $min_signal_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
# tee runs its command as a list of words, so the route sits in a procedure.
proc eco_route_once {} {
  set ::route_failed [catch {
    detailed_route \
      -output_drc      $::drc_report \
      -droute_end_iter $::route_iterations \
      -verbose 1
  } ::route_error]
}
for {set attempt 1} {1} {incr attempt} {
  tee -variable route_output eco_route_once
  if {!$::route_failed} break
  if {$attempt >= 10 || ![regexp {Pin (\S+) does not have access point} $route_output -> pin_name]} {
    utl::error FLW 117 "eco route stopped: $::route_error"
  }
  release_pin_area $pin_name
}
set markers [drt::detailed_route_num_drvs]
utl::info FLW 112 "eco route DRC markers $markers"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# Slack after the repair is read from the final stage's extraction.
report_stage eco "drc=$markers"
save_checkpoint 5_3_eco
