# ============================================================================
# cts.tcl : clock tree and post-tree timing repair
# ============================================================================

source flow/common.tcl
source flow/checks.tcl
open_checkpoint 3_3_detail_place $repair_corners
set ::flow_scan_free 1
read_constraints func
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan control nets
# ----------------------------------------------------------------------------
# The scan controls are constant in functional mode, so the placed repair
# left their nets unbuffered. They are repaired here with the controls free.
repair_design -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# SRAM clock pins off the net
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked far
# from the registers. Their clock pins are taken off here and joined to the
# nearest leaf of the register tree once it is built.
set block [ord::get_db_block]
set held_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $level_macros} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend held_pins $iterm [$net getName]
    $iterm disconnect
  }
}
utl::info FLW 60 "[expr {[llength $held_pins] / 2}] SRAM clock pins held off the tree"

# A hardened block brings its own insertion delay, so its clock pin goes back
# onto the clock's source net, ahead of the tree that the level's registers
# get.
set block_masters [dict keys $level_blocks]
set held_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $block_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend held_blocks $iterm [$net getName]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Spare flops off the net
# ----------------------------------------------------------------------------
# As sinks of their own, the spare flops in the top's edge columns and north
# band gave the tree taps and feed length that no register needed (an east
# tap for one spare flop at slice 0 put 250 ps of buffers on the east feed).
# They are held off the tree and hung on the nearest ungated register leaf
# once it is built.
set held_spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend held_spares $iterm [$net getName]
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# A level with hardened blocks builds its tree in a script of its own.
if {[info exists clock_tree_script]} {
  source $clock_tree_script
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  # The builder gives clock gates a tree of their own, like macros, and
  # balances it against the registers' tree by delay buffers. Its default
  # clusters of four gates within 56 um mixed the gates of different units,
  # so that one leaf drove gates 120 um apart and plane B's entry gates
  # came 52 to 63 ps after the registers' mean (run P15, sign-off run S3).
  # The level's settings cluster only gates that sit together.
  set macro_clustering {}
  if {[info exists cts_gate_clustering]} {
    lassign $cts_gate_clustering size diameter
    set macro_clustering [list -macro_clustering_size $size -macro_clustering_max_diameter $diameter]
  }
  clock_tree_synthesis \
    -root_buf  $cts_root_buffer \
    -buf_list  $cts_buffers \
    -sink_clustering_enable \
    {*}$macro_clustering \
    -apply_ndr none
}

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each pin goes to the register leaf net, below its original net, whose
# driver lies nearest to the pin.
proc tree_leaves {net buffers} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $buffers} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match {[DS]DF*} $master]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {0 0}
}

set tree_buffers [concat $cts_root_buffer $cts_buffers]
set macro_nets [dict create]
foreach {iterm net_name} $held_pins {
  set root [$block findNet $net_name]
  set box   [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf [tree_leaves $root $tree_buffers] {
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 63 "no register leaf below $net_name for [[$iterm getInst] getName]"
  }

  # Each SRAM gets a leaf buffer of its own beside the nearest register
  # leaf's, fed from the same net. Its two clock pins load 50 fF, which on a
  # register leaf raised the leaf's slew to 85 ps at TT.
  set macro [[$iterm getInst] getName]
  if {![dict exists $macro_nets $macro]} {
    foreach leaf_pin [$best getITerms] {
      if {[$leaf_pin isOutputSignal]} {
        set leaf_driver [$leaf_pin getInst]
      }
    }
    set index [dict size $macro_nets]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_buffers 0]] clkbuf_macro_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    dict set macro_nets $macro $net
  }
  $iterm connect [dict get $macro_nets $macro]
}
utl::info FLW 61 "[expr {[llength $held_pins] / 2}] SRAM clock pins on [dict size $macro_nets] leaf buffers of their own"

# ----------------------------------------------------------------------------
# Spare flops onto register leaves
# ----------------------------------------------------------------------------
# A leaf below the clock's source through buffers only is ungated.
proc ungated_leaves {net} {
  set leaves {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match {[DS]DF*} $master] && ![string match spare_* [[$iterm getInst] getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

set spare_leaves {}
foreach {iterm net_name} $held_spares {
  if {![dict exists $spare_leaves $net_name]} {
    dict set spare_leaves $net_name [lmap leaf [ungated_leaves [$block findNet $net_name]] {
      list $leaf {*}[driver_location $leaf]
    }]
  }
  set box   [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach entry [dict get $spare_leaves $net_name] {
    lassign $entry leaf x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 74 "no ungated register leaf below $net_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
}
if {[llength $held_spares]} {
  utl::info FLW 75 "[expr {[llength $held_spares] / 2}] spare flops on ungated register leaves"
}

foreach {iterm net_name} $held_blocks {
  $iterm connect [$block findNet $net_name]
}
if {[llength $held_blocks]} {
  utl::info FLW 64 "[expr {[llength $held_blocks] / 2}] block clock pins joined to their source nets"
}

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
# Port budgets now count from the register nearest the mean clock arrival
# (at_mean_arrival), which is chosen once, when the SDC is read. So the tree
# is finished first (its balance, the clock net repair and the placement),
# its parasitics are estimated, and only then is the SDC read again with the
# tree marked as built. Up to run P30 the SDC was read ahead of the clock net
# repair. On P30's placed revision B the two orders gave the same tree stage,
# to the cell (a run by hand); revision B's ECO hold misses of P30 had
# another cause (flow/eco.tcl, port register balance).
set ::clock_tree_built 1
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
read_constraints func

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup and hold are repaired with scan held off, as in functional mode. A
# second hold pass with the scan controls free covers the shift paths. Their
# setup slack at the functional period means nothing, so it may not block
# that pass.
set_case_analysis 0 [get_ports $scan_controls]
repair_timing -setup -setup_margin 0 -repair_tns $setup_repair_tns \
  -max_utilization $max_utilization
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
}
repair_timing -hold -hold_margin $hold_margin \
  -max_buffer_percent $hold_buffer_limit -max_utilization $max_utilization
unset_case_analysis [get_ports $scan_controls]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations \
  -max_buffer_percent $hold_buffer_limit -max_utilization $max_utilization
set_case_analysis 0 [get_ports $scan_controls]
detailed_placement
save_checkpoint 4_cts_placed
