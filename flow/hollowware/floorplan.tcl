# ============================================================================
# floorplan.tcl : top outline, slice stack, log memories and strip
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set scale  [expr {double([$block getDbUnitsPerMicron])}]
set row_h  0.270
set site_w 0.054

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

proc find_macros {block pattern count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  if {[llength $found] != $count} {
    utl::error FLW 40 "pattern $pattern found [llength $found] macros, not $count"
  }
  return $found
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline stays as it was frozen with the RTL, within the
# specification's die area: 254.232 um wide and 1.2 times as tall. The two
# edge-register columns take the width that the slice leaves, 11.77 um each
# with the slice of the store-read fix against 12 um planned. The slice's
# own outline was chosen so that what is left below the stack is the south
# band.
set slices  [find_macros $block $slice_pattern 4]
set slice_w [expr {[[[lindex $slices 0] getMaster] getWidth] / $scale}]
set slice_h [expr {[[[lindex $slices 0] getMaster] getHeight] / $scale}]

set die_w   254.232
set die_h   [snap [expr {$top_aspect * $die_w}] $row_h]
set column_w [expr {floor(($die_w - $slice_w - 2 * $core_margin) / 2 / $site_w + 1e-6) * $site_w}]
if {abs($column_w - $edge_column) > 0.5} {
  utl::error FLW 43 [format "edge columns of %.3f um, planned %.1f um" $column_w $edge_column]
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_w - $core_margin}]
set core_y1 [expr {$die_h - $core_margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site_name
source $tracks_tcl

# ----------------------------------------------------------------------------
# North strip
# ----------------------------------------------------------------------------
# Revision B cuts the top 8% of the die away. Nothing but the north pins may
# depend on it: no slice, macro or west, east or south pin, and no top cell.
# Its rows go too, so that no tap or endcap stands there.
set strip_y [expr {(1.0 - $north_strip_fraction) * $die_h}]
create_blockage -region [list $core_x0 $strip_y $core_x1 $core_y1]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_y * $scale} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Slice stack
# ----------------------------------------------------------------------------
# Channel 0 is the northmost slice, under the fault and fence band.
set slice_x  [snap [expr {$core_x0 + $column_w}] $site_w]
set stack_y1 [expr {$strip_y - $north_band}]
set index 0
foreach inst $slices {
  set y [expr {floor(($stack_y1 - ($index + 1) * $slice_h - $index * $slice_channel) / $row_h) * $row_h}]
  place_macro -macro_name [$inst getName] -location [list $slice_x $y] -orientation R0
  set slice_y($index) $y
  incr index
}
set south_y [expr {$slice_y(3) - $core_y0}]
utl::info FLW 41 [format "top %.3f x %.3f um, edge columns %.3f um, south band %.1f um, strip from %.1f um" \
  $die_w $die_h $column_w $south_y $strip_y]
if {$south_y < 46.8 + 2 * $macro_halo} {
  utl::error FLW 42 "south band $south_y um cannot hold the log memories"
}

# ----------------------------------------------------------------------------
# Log memories
# ----------------------------------------------------------------------------
# Both halves of the log sit flush with the south edge, pins facing a shared
# channel that holds the log writer and the read window.
set logs   [find_macros $block $log_pattern 2]
set log_w  [expr {[[[lindex $logs 0] getMaster] getWidth] / $scale}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set log_y  $core_y0
place_macro -macro_name [[lindex $logs 0] getName] \
  -location [list [expr {$middle - $log_channel / 2.0 - $log_w}] $log_y] -orientation MY
place_macro -macro_name [[lindex $logs 1] getName] \
  -location [list [expr {$middle + $log_channel / 2.0}] $log_y] -orientation R0

foreach inst [concat $slices $logs] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows beside the slices
# ----------------------------------------------------------------------------
# The core grid's straps and via stacks stop a halo short of each slice, so
# the rails within a halo and one row of a slice's north or south edge reach
# the grid only in the edge columns. Run R8 placed a repair buffer on such a
# rail, 52 mV below VDD. Those rows are cut back to the edge columns; a
# placement blockage would leave their taps outside the rows' check.
set keep_out [expr {round(($macro_halo + $row_h) * $scale)}]
set halo_x   [expr {round($macro_halo * $scale)}]
set cut_rows 0
foreach inst $slices {
  set box [$inst getBBox]
  set bands [list [list [expr {[$box yMin] - $keep_out}] [$box yMin]] \
                  [list [$box yMax] [expr {[$box yMax] + $keep_out}]]]
  foreach band $bands {
    lassign $band band_y0 band_y1
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] <= $band_y0 || [$row_box yMin] >= $band_y1} continue
      if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
      set site    [$row getSite]
      set pitch   [$site getWidth]
      set name    [$row getName]
      set orient  [$row getOrient]
      lassign [$row getOrigin] row_x row_y
      set row_x1  [$row_box xMax]
      set west_sites [expr {([$box xMin] - $halo_x - $row_x) / $pitch}]
      set east_x  [expr {$row_x + (([$box xMax] + $halo_x - $row_x + $pitch - 1) / $pitch) * $pitch}]
      set east_sites [expr {($row_x1 - $east_x) / $pitch}]
      odb::dbRow_destroy $row
      if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
      }
      if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
      }
      incr cut_rows
    }
  }
}
utl::info FLW 44 "$cut_rows rows cut back to the edge columns beside the slices"
