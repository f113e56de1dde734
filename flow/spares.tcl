# ============================================================================
# spares.tcl : spare cell clusters on a regular grid
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------
set spare_mix {}
set handle [open $spare_mix_file]
foreach line [split [read $handle] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  lassign $line master count
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 140 "spares: $master of $spare_mix_file is not a library cell"
  }
  lappend spare_mix $master $count
}
close $handle

# ----------------------------------------------------------------------------
# Grid rows
# ----------------------------------------------------------------------------
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid_y {}
if {$spare_grid eq "core"} {
  for {set i 0} {$i < $spare_grid_rows} {incr i} {
    lappend grid_y [expr {$core_y0 + ($i + 0.5) * ($core_y1 - $core_y0) / $spare_grid_rows}]
  }
} else {
  # Rows lie on the channel centres and the slice middles, half a slice
  # pitch apart. Outside the stack the bands are deeper than a channel, so
  # their rows come every quarter pitch.
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict keys $level_blocks]} {
      set box [$inst getBBox]
      lappend boxes [list [$box yMin] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set stack_y0 [lindex $boxes 0 0]
  set stack_y1 [lindex $boxes end 1]
  set pitch [expr {double([lindex $boxes end 0] - [lindex $boxes 0 0]) / ([llength $boxes] - 1)}]
  set anchor [expr {([lindex $boxes 0 1] + [lindex $boxes 1 0]) / 2.0}]
  set step [expr {$pitch / 4.0}]
  set k_low  [expr {int(ceil(($core_y0 - $anchor) / $step))}]
  set k_high [expr {int(floor(($core_y1 - $anchor) / $step))}]
  for {set k $k_low} {$k <= $k_high} {incr k} {
    set y [expr {$anchor + $k * $step}]
    if {$k % 2 != 0 && $y > $stack_y0 && $y < $stack_y1} continue
    lappend grid_y $y
  }
}

# ----------------------------------------------------------------------------
# Grid points
# ----------------------------------------------------------------------------
# Each grid row is cut into the standard-cell row segments at its height,
# and each segment gets evenly spaced points no further apart than the
# pitch.
proc row_segments {block y} {
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
  }
  return [lsort -integer -index 0 $segments]
}

set pitch_x [expr {round($spare_pitch_x * $scale)}]
set points {}
foreach y $grid_y {
  foreach segment [row_segments $block [expr {int($y)}]] {
    lassign $segment x0 x1 row_y orient
    set count [expr {max(1, int(ceil(double($x1 - $x0) / $pitch_x)))}]
    for {set i 0} {$i < $count} {incr i} {
      lappend points [list [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $count)}] $row_y $x0 $x1]
    }
  }
}
if {![llength $points]} {
  utl::error FLW 141 "spares: the grid meets no row"
}
if {[llength $points] != $spare_clusters} {
  utl::error FLW 145 "spares: the grid has [llength $points] points, the settings expect $spare_clusters clusters"
}

# ----------------------------------------------------------------------------
# Cluster cells
# ----------------------------------------------------------------------------
# Every gate input and the flops' D, SI and SE are tied low. The flops hang
# on the ungated clock net, which the tree builder then serves, since a
# flop with its clock tied would be an unclocked register.
set clock_net [[$block findBTerm $spare_clock_port] getNet]
lassign $tie_low tie_master tie_pin
set tie_master [$db findMaster $tie_master]

set existing {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict lappend existing [lindex [split [$inst getName] _] 1] $inst
  }
}

proc cluster_name {index} {
  format c%02d $index
}

set cells {}
if {[dict size $existing]} {
  # Cells from the base revision keep their names and types.
  if {[dict size $existing] != [llength $points]} {
    utl::error FLW 142 "spares: [dict size $existing] clusters from the base, [llength $points] grid points"
  }
  set mode moved
  for {set index 0} {$index < [llength $points]} {incr index} {
    set cluster [cluster_name $index]
    if {![dict exists $existing $cluster]} {
      utl::error FLW 143 "spares: cluster $cluster is missing from the base"
    }
    set named [lmap inst [dict get $existing $cluster] {list [$inst getName] $inst}]
    dict set cells $cluster [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
  }
} else {
  set mode inserted
  for {set index 0} {$index < [llength $points]} {incr index} {
    set cluster [cluster_name $index]
    set members {}
    set number 0
    set ties {}
    set tie_loads $spare_tie_fanout
    foreach {master_name count} $spare_mix {
      set master [$db findMaster $master_name]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master [format spare_%s_%02d $cluster $number]]
        incr number
        lappend members $inst
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} continue
          if {[$mterm getIoType] ne "INPUT"} continue
          if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
            continue
          }
          if {$tie_loads >= $spare_tie_fanout} {
            set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie[llength $ties]]
            set net [odb::dbNet_create $block spare_${cluster}_low[llength $ties]]
            [$tie findITerm $tie_pin] connect $net
            lappend ties $tie
            lappend members $tie
            set tie_loads 0
          }
          $iterm connect $net
          incr tie_loads
        }
      }
    }
    dict set cells $cluster $members
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A cluster is laid in one row, centred on its point and kept inside the
# row segment. The detailed placer legalises it with the rest.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set index 0} {$index < [llength $points]} {incr index} {
  lassign [lindex $points $index] x y x0 x1
  set members [dict get $cells [cluster_name $index]]
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {max($x0, min($x1 - $width, $x - $width / 2))}]
  set left [expr {$left - ($left - $x0) % $site_width}]
  foreach inst $members {
    $inst setOrient [lindex [row_segments $block $y] 0 3]
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
  }
}

# Gates, ties and tie nets are held from repair. The supply rules skip a
# held cell, so they are applied first. Flops stay free for the tree builder.
global_connect
dict for {cluster members} $cells {
  foreach inst $members {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set total 0
dict for {cluster members} $cells {
  incr total [llength $members]
}
utl::info FLW 144 [format "spares: %s %d clusters of %d cells on %d grid rows, %d cells" \
  $mode [dict size $cells] [llength [dict get $cells c00]] [llength $grid_y] $total]
