# ============================================================================
# crossings.tcl : horizontal track use across each macro column
# ============================================================================

# For each store macro, the nets with pins on both sides of its column are
# counted against the free horizontal tracks in that column: M6 over the
# macro, M4 and M6 in the rows beside it. Tracks under supply straps are not
# free.
proc free_tracks {block layer_name x0 x1 y0 y1} {
  set tech  [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set half  [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} continue
        if {[$wire xMax] <= $x0 || [$wire xMin] >= $x1} continue
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  set count 0
  foreach y [$grid getGridY] {
    if {$y < $y0 || $y > $y1} continue
    set blocked 0
    foreach strap $straps {
      lassign $strap low high
      if {$y + $half > $low && $y - $half < $high} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr count
    }
  }
  return $count
}

proc report_crossings {report patterns limit} {
  set block  [ord::get_db_block]
  set scale  [expr {double([$block getDbUnitsPerMicron])}]
  set core   [$block getCoreArea]

  # Pin positions of each signal net
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    foreach iterm [$net getITerms] {
      lappend xs [lindex [[$iterm getInst] getLocation] 0]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
    }
    if {[llength $xs] > 1} {
      lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
  }

  set handle [open $report w]
  puts $handle [format "%-44s %8s %8s %8s %8s %8s %6s" macro x_um m6_over m4_rows m6_rows crossing use]
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set over  [free_tracks $block M6 $x0 $x1 [$box yMin] [$box yMax]]
    set below_m4 [expr {[free_tracks $block M4 $x0 $x1 [$core yMin] [$box yMin]] \
                        + [free_tracks $block M4 $x0 $x1 [$box yMax] [$core yMax]]}]
    set below_m6 [expr {[free_tracks $block M6 $x0 $x1 [$core yMin] [$box yMin]] \
                        + [free_tracks $block M6 $x0 $x1 [$box yMax] [$core yMax]]}]
    set crossing 0
    foreach span $spans {
      lassign $span low high
      if {$low < $x0 && $high > $x1} {
        incr crossing
      }
    }
    set tracks [expr {$over + $below_m4 + $below_m6}]
    set use [expr {double($crossing) / $tracks}]
    set worst [expr {max($worst, $use)}]
    puts $handle [format "%-44s %8.2f %8d %8d %8d %8d %6.3f" \
      $name [expr {$x0 / $scale}] $over $below_m4 $below_m6 $crossing $use]
  }
  puts $handle [format "worst use %.3f, limit %.2f" $worst $limit]
  close $handle
  if {$worst >= $limit} {
    utl::warn FLW 50 [format "track use across a macro column %.3f, over the limit %.2f" $worst $limit]
  }
  return $worst
}
