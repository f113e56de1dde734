# ============================================================================
# clock.tcl : top core_clk tree by region, slice branch, latency balance
# ============================================================================

set block  [ord::get_db_block]
set scale  [expr {double([$block getDbUnitsPerMicron])}]
set source [$block findNet core_clk]

proc place_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Regions around the slice stack
# ----------------------------------------------------------------------------
# The slices fill the middle of the die. Sinks are grouped by the band they
# sit in, so that no subtree is built across a slice.
set stack_x0 {}
set stack_x1 {}
set stack_y0 {}
set stack_y1 {}
set slice_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict keys $level_blocks]} continue
  set box [$inst getBBox]
  lappend stack_x0 [$box xMin]
  lappend stack_x1 [$box xMax]
  lappend stack_y0 [$box yMin]
  lappend stack_y1 [$box yMax]
  lappend slice_middles [expr {([$box yMin] + [$box yMax]) / 2}]
}
set stack_x0 [tcl::mathfunc::min {*}$stack_x0]
set stack_x1 [tcl::mathfunc::max {*}$stack_x1]
set stack_y0 [tcl::mathfunc::min {*}$stack_y0]
set stack_y1 [tcl::mathfunc::max {*}$stack_y1]
set slice_middles [lsort -integer $slice_middles]

# The edge columns and the channels are split by slice, so that each tap
# drives a short subtree. One tap for a whole column left its far end 55 to
# 61 ps after the mean of the port registers once routed.
proc column_band {y} {
  global slice_middles
  set best 0
  set best_distance {}
  for {set i 0} {$i < [llength $slice_middles]} {incr i} {
    set distance [expr {abs($y - [lindex $slice_middles $i])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  return $best
}

# A channel is named by the number of slices below it. The nearest slice
# middle is no name for it: a channel lies halfway between two middles, and
# run P16 put the link registers of two channels 54 um apart on one tap,
# whose subtree then crossed a slice (245 ps of wire at global route).
proc channel_band {y} {
  global slice_middles
  set below 0
  foreach middle $slice_middles {
    if {$middle < $y} {
      incr below
    }
  }
  return $below
}

proc sink_region {x y} {
  global stack_x0 stack_x1 stack_y0 stack_y1
  if {$x < $stack_x0} {
    return west[column_band $y]
  } elseif {$x > $stack_x1} {
    return east[column_band $y]
  } elseif {$y < $stack_y0} {
    return south
  } elseif {$y > $stack_y1} {
    return north
  }
  return channel[channel_band $y]
}

# ----------------------------------------------------------------------------
# Sinks onto region taps
# ----------------------------------------------------------------------------
# Clock gates get taps of their own, since the tree behind a gate adds its
# depth to every register that it clocks. A gate joins the region of its
# registers, wherever the placer left it. In run R4's revision B three east
# spill gates stood a few um inside channel mouths, got channel taps on the
# west feed, and shared only the root with the east column's output gates:
# 54 ps of skew from spill to output registers and 306 hold misses at FF
# after routing.
proc gate_registers_centre {inst} {
  set output [$inst getFirstOutput]
  set sum_x 0
  set sum_y 0
  set count 0
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return [$inst getLocation]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Port registers outside the edge columns get taps of their own per region.
# On the south tap, 925 sinks over the whole band, the chain ends and the
# reset synchronizer came 30 to 36 ps after the mean at revision B of run
# R6, and the balance after routing can only delay a tap. A small tap comes
# early and is delayed to the mean. Port registers are found by timing
# query, as sign-off counts them.
source flow/port_registers.tcl
set port_registers [port_register_pins core_clk]

set groups [dict create]
set regrouped 0
set port_taps 0
foreach iterm [$source getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set group [sink_region {*}[gate_registers_centre $inst]]
    if {$group ne [sink_region $x $y]} {
      utl::info FLW 78 "clock gate [$inst getName] at [sink_region $x $y] joins its registers at $group"
      incr regrouped
    }
    append group _gated
  } else {
    set group [sink_region $x $y]
    if {[dict exists $port_registers [$inst getName]] && ![regexp {^(west|east)} $group]} {
      append group _ports
      incr port_taps
    }
  }
  dict lappend groups $group $iterm
}
utl::info FLW 79 "$regrouped clock gates grouped with their registers' region"
utl::info FLW 152 "$port_taps port registers outside the edge columns on port taps"

# ----------------------------------------------------------------------------
# Roots at the clock pin
# ----------------------------------------------------------------------------
# The slice branch leaves the root ahead of the register root, so that the
# repeaters on the long register net do not delay it.
set pin_box    [[$block findBTerm core_clk] getBBox]
set core       [$block getCoreArea]
set root       [place_cell $clock_tap_buffer clock_root [$pin_box xMin] [$core yMin]]
set root_net   [odb::dbNet_create $block core_clk_root]
$root_net   setSigType CLOCK
[$root findITerm A]     connect $source
[$root findITerm Y]     connect $root_net

# The taps are fed by three nets that run where the top can route: up the
# west column (west and channel taps, and the north band along its top),
# along the south band and up the east column (east taps), and in the south
# band. The top has no layer over the slices, and one net over all taps took
# its Steiner estimate straight across them (run P16).
proc tap_feed {group} {
  if {[string match east* $group]} {
    return east
  } elseif {[string match south* $group]} {
    return south
  }
  return west
}
set tap_sources [dict create]
foreach feed {west east south} {
  set feed_root [place_cell $clock_tap_buffer clock_tap_root_$feed [$pin_box xMin] [$core yMin]]
  set feed_net  [odb::dbNet_create $block core_clk_taps_$feed]
  $feed_net setSigType CLOCK
  [$feed_root findITerm A] connect $root_net
  [$feed_root findITerm Y] connect $feed_net
  dict set tap_sources $feed $feed_net
}

set tap_nets {}
set taps [dict create]
foreach group [dict keys $groups] {
  set sinks [dict get $groups $group]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $sinks]
  set tap_x [expr {$sum_x / $count}]
  set tap_y [expr {$sum_y / $count}]
  # A channel's tap stands at the channel's west entrance, on its feed, and
  # its subtree runs east along the channel.
  if {[string match channel* $group]} {
    set tap_x [expr {$stack_x0 - round(3.0 * $scale)}]
  }
  set tap [place_cell $clock_tap_buffer clock_tap_$group $tap_x $tap_y]
  set net [odb::dbNet_create $block core_clk_$group]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$tap findITerm A] connect [dict get $tap_sources [tap_feed $group]]
  [$tap findITerm Y] connect $net
  lappend tap_nets core_clk_$group
  dict set taps $group $tap
  utl::info FLW 65 "clock tap $group: $count sinks"
}

# Nets behind clock gates get a tree only when listed. The tree builder
# splits the list at blanks and takes the names as stored, escapes and all.
set gated_nets {}
foreach group [dict keys $taps] {
  foreach iterm [[[[dict get $taps $group] findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend gated_nets [[$output getNet] getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Slice branch
# ----------------------------------------------------------------------------
# One trunk buffer in the west column, level with the middle of the stack,
# feeds a driver just below each slice clock pin, so that the branch stays
# short and can be padded pin by pin.
set pin_y {}
foreach {iterm net_name} $held_blocks {
  lappend pin_y [[$iterm getBBox] yMin]
}
set trunk [place_cell $clock_tap_buffer clock_slice_trunk \
  [expr {([$core xMin] + $stack_x0) / 2}] [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]]
set trunk_net [odb::dbNet_create $block core_clk_slices]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $root_net
[$trunk findITerm Y] connect $trunk_net

set slice_drivers [dict create]
foreach {iterm net_name} $held_blocks {
  set inst [$iterm getInst]
  set box  [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] - 3.0 * $scale}]
  set driver [place_cell $clock_tap_buffer clock_slice_[$inst getName] $x $y]
  set net [odb::dbNet_create $block core_clk_[$inst getName]]
  $net setSigType CLOCK
  $iterm connect $net
  [$driver findITerm A] connect $trunk_net
  [$driver findITerm Y] connect $net
  dict set slice_drivers [$inst getName] $driver
}
set held_blocks {}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
  -clk_nets  [join [concat $tap_nets $gated_nets $other_clock_nets]] \
  -root_buf  $cts_root_buffer \
  -buf_list  $cts_buffers \
  -sink_clustering_enable \
  -no_obstruction_aware \
  -apply_ndr none

# SRAM clock pins join the south register tap.
for {set i 1} {$i < [llength $held_pins]} {incr i 2} {
  lset held_pins $i core_clk_south
}

repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Latency balance
# ----------------------------------------------------------------------------
# Late rising arrival in ps; with both corners loaded this is the slow one.
proc mean_arrival {pins} {
  worst_slack -max
  set sum 0.0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc register_clock_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match {[DS]DF*} [[$inst getMaster] getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $pins
}

# Each delay cell goes in series ahead of the driver's input.
set pad_count 0
proc pad_driver {driver stages} {
  global clock_delay_cell pad_count
  lassign [$driver getLocation] x y
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  for {set i 0} {$i < $stages} {incr i} {
    set input [[$driver findITerm A] getNet]
    insert_buffer -buffer_cell $clock_delay_cell -net [$input getName] \
      -load_pins [get_pins [$driver getName]/A] \
      -location [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]] \
      -buffer_name clock_delay_$pad_count -net_name clock_delay_net_$pad_count
    incr pad_count
  }
}

# The slice's insertion from its clock pin to its registers, as its timing
# view gives it at the slow corner: the mean of the shortest and longest.
set slice_lib [lindex $level_blocks 1]/[lindex $level_blocks 0].slow.lib
set handle [open $slice_lib]
set text [read $handle]
close $handle
set insertion {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 66 "$slice_lib has no ${kind}_clock_tree_path"
  }
  lappend insertion $value
}
set slice_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

set slice_pins [dict create]
foreach name [dict keys $slice_drivers] {
  dict set slice_pins $name [list [get_pins $name/core_clk]]
}
set tap_pins [dict create]
foreach group [dict keys $taps] {
  dict set tap_pins $group [register_clock_pins [[[dict get $taps $group] findITerm Y] getNet]]
}

# Targets: every slice pin at the latest one, every tap at the slice pins
# plus the slice's insertion, or every tap at the latest tap and the slice
# pins that much earlier. The first pass stops short of the target, the
# second rounds to it.
proc balance {drivers pins target rounding} {
  global clock_delay_step
  foreach name [dict keys $drivers] {
    set short [expr {$target - [mean_arrival [dict get $pins $name]]}]
    set stages [expr {int(floor($short / $clock_delay_step + $rounding))}]
    if {$stages > 0} {
      pad_driver [dict get $drivers $name] $stages
    }
  }
  estimate_parasitics -placement
}

set slice_arrival {}
foreach name [dict keys $slice_pins] {
  lappend slice_arrival [mean_arrival [dict get $slice_pins $name]]
}
set slice_target [tcl::mathfunc::max {*}$slice_arrival]
set tap_arrival {}
foreach group [dict keys $tap_pins] {
  lappend tap_arrival [mean_arrival [dict get $tap_pins $group]]
}
set tap_target [tcl::mathfunc::max {*}$tap_arrival]
if {$tap_target < $slice_target + $slice_insertion} {
  set tap_target [expr {$slice_target + $slice_insertion}]
} else {
  set slice_target [expr {$tap_target - $slice_insertion}]
}
utl::info FLW 67 [format "slice pins %.1f ps, taps %.1f ps, slice insertion %.1f ps" \
  $slice_target $tap_target $slice_insertion]

foreach rounding {0.0 0.5} {
  balance $slice_drivers $slice_pins $slice_target $rounding
  balance $taps $tap_pins $tap_target $rounding
}
foreach name [dict keys $slice_pins] {
  utl::info FLW 68 [format "clock slice %-10s %7.1f ps" $name [mean_arrival [dict get $slice_pins $name]]]
}
foreach group [dict keys $tap_pins] {
  utl::info FLW 68 [format "clock tap %-12s %7.1f ps" $group [mean_arrival [dict get $tap_pins $group]]]
}
utl::info FLW 69 "$pad_count delay cells in the core_clk tree"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
# The channels and bands have few register leaves. Hung straight on the
# nearest leaf, a spare flop took up to 76 um of wire from its driver (113
# ps of clock slew at TT), and the east column's spares made two port
# registers 70 ps late (trial on R3's views). Each spare flop gets buffers of
# its own instead: the first beside the nearest leaf's driver, so that the
# leaf sees one more input pin, then one every 20 um.
proc spare_leaf {source x y} {
  set best {}
  set best_distance {}
  set pending [list $source]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match {[DS]DF*} $master]} {
        set leaf 1
      }
    }
    if {!$leaf} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $net $dx $dy]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

set spare_clock_buffer BUFx2_ASAP7_75t_L
set spare_clock_reach  20.0
set reach [expr {round($spare_clock_reach * $scale)}]
set spare_buffers 0
foreach {iterm net_name} $held_spares {
  lassign [[$iterm getInst] getLocation] x y
  set leaf [spare_leaf [$block findNet $net_name] $x $y]
  if {$leaf eq ""} {
    utl::error FLW 76 "no ungated register leaf below $net_name for [[$iterm getInst] getName]"
  }
  lassign $leaf net dx dy
  set steps [expr {max(1, int(ceil(double(abs($x - $dx) + abs($y - $dy)) / $reach)))}]
  set name [[$iterm getInst] getName]
  for {set k 0} {$k < $steps} {incr k} {
    set along [expr {$k * (abs($x - $dx) + abs($y - $dy)) / $steps}]
    set bx [expr {$dx + ($x > $dx ? 1 : -1) * min($along, abs($x - $dx))}]
    set by [expr {$dy + ($y > $dy ? 1 : -1) * max(0, $along - abs($x - $dx))}]
    set buffer [place_cell $spare_clock_buffer clkbuf_${name}_$k $bx $by]
    set next [odb::dbNet_create $block clknet_${name}_$k]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    set net $next
    incr spare_buffers
  }
  $iterm connect $net
}
utl::info FLW 77 "[expr {[llength $held_spares] / 2}] spare flops on $spare_buffers buffers of their own from register leaves"
set held_spares {}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port register stop
# ----------------------------------------------------------------------------
# The balance after routing delays early taps, so a port register later than
# the mean by more than the tree's estimate can err stops the flow here. The
# bound and its derivation are in the implementation specification.
port_register_stop tree core_clk [lindex $repair_corners 0] $level_dir/reports/cts.port_registers.txt \
  $cts_port_late_bound {}
