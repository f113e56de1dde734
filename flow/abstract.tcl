# ============================================================================
# abstract.tcl : slice LEF abstract and one-corner Liberty model
# ============================================================================

source flow/common.tcl
set view   $::env(VIEW)
set source $::env(SOURCE)
set out    $level_dir/abstract
file mkdir $out

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
  open_checkpoint $source [lindex $place_corners 0]

  # Supply pins cut at the M5 straps
  # The drop analysis at the top injects a block's current at the middle of
  # each of its supply pin rectangles. As whole M6 straps, the slice's 61 mW
  # landed on nine points and read 9.2% of drop. The slice draws its current
  # through every M5 to M6 via, so each strap is written as one rectangle per
  # M5 strap, cut halfway between neighbours. The metal is unchanged.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue

    set strap_x {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box getDY] <= [$box getDX]} continue
        lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    set strap_x [lsort -integer -unique $strap_x]
    set cuts {}
    foreach left [lrange $strap_x 0 end-1] right [lrange $strap_x 1 end] {
      lappend cuts [expr {($left + $right) / 2}]
    }

    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set shapes [lmap box [$bpin getBoxes] {
          list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        odb::dbBPin_destroy $bpin
        set pieces [odb::dbBPin_create $bterm]
        $pieces setPlacementStatus FIRM
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          set start $x0
          foreach cut $cuts {
            if {$cut <= $start || $cut >= $x1} continue
            odb::dbBox_create $pieces $layer $start $y0 $cut $y1
            set start $cut
          }
          odb::dbBox_create $pieces $layer $start $y0 $x1 $y1
        }
      }
    }
  }

  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  exit
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# One corner per session: with several loaded, every model takes the slow
# clock-to-output. The SDC leaves every driving cell out of the model. A
# view from the final database takes that corner's extracted parasitics.
# Files are named after the level, so that a revision has views of its own.
open_checkpoint $source $view
set ::timing_model     1
set ::clock_tree_built [expr {$source eq "final" || [string index $source 0] >= 4}]
# Parasitics before the SDC, whose reference register is chosen when it is
# read.
set spef $level_dir/$source.$view.spef
if {[file exists $spef]} {
  read_spef -corner $view $spef
} else {
  estimate_parasitics -placement
}
read_constraints func
write_timing_model -library_name ${level}_$view -cell_name $design_name $out/$level.$view.lib
