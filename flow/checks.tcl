# ============================================================================
# checks.tcl : macro legality, supplies and unconstrained endpoints
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set boxes  {}
  set errors {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend errors "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $rect x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid || $oy % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    foreach {other other_rect} $boxes {
      lassign $other_rect u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name $rect
  }
  foreach message $errors {
    utl::warn FLW 30 $message
  }
  if {[llength $errors]} {
    utl::error FLW 31 "[llength $errors] illegal macro placements"
  }
  utl::info FLW 32 "[expr {[llength $boxes] / 2}] macros legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin must sit on its net, and each net must reach its pins.
# Before legalisation cells are off their rails, so only the grid itself and
# the macros are held to it.
proc check_supplies {{stage placed}} {
  set block  [ord::get_db_block]
  set loose  {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend loose [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $loose]} {
    utl::error FLW 33 "[llength $loose] supply pins unconnected, first [lindex $loose 0]"
  }
  foreach net {VDD VSS} {
    set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
    if {[check_power_grid -net $net {*}$options] == 0} {
      utl::error FLW 34 "supply $net has unconnected parts"
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Unconstrained endpoints, unclocked registers, ports without a delay and
# combinational loops each fail the stage. The only exception is the list
# unstitched_outputs: a scan output has no path until its chain is stitched.
proc check_constrained {report} {
  global unstitched_outputs
  set errors {}
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects {}
    foreach object [lrange $error 1 end] {
      set waived 0
      foreach pattern $unstitched_outputs {
        if {[string match $pattern $object]} {
          set waived 1
        }
      }
      if {!$waived} {
        lappend objects $object
      }
    }
    if {[llength $objects]} {
      lappend errors [list [lindex $error 0] {*}$objects]
    }
  }
  set handle [open $report w]
  foreach error $errors {
    puts $handle [lindex $error 0]
    foreach object [lrange $error 1 end] {
      puts $handle "  $object"
    }
  }
  close $handle
  if {[llength $errors]} {
    utl::error FLW 35 "constraints incomplete: [lindex $errors 0 0], see $report"
  }
}
