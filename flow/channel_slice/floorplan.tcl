# ============================================================================
# floorplan.tcl : slice outline, plane stores and pin edges
# ============================================================================

set block  [ord::get_db_block]
set scale  [expr {double([$block getDbUnitsPerMicron])}]
set row_h  0.270
set site_w 0.054

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

proc top_setting {name} {
  set reader [interp create]
  $reader eval [list source flow/hollowware/settings.tcl]
  set value [$reader eval [list set $name]]
  interp delete $reader
  return $value
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The slice's height is the one at which four slices, the top's bands and
# columns give the top its 1.2 aspect with the south band nearest its target.
set top_aspect      [top_setting top_aspect]
set top_margin      [top_setting core_margin]
set top_column      [top_setting edge_column]
set top_channel     [top_setting slice_channel]
set top_south       [top_setting south_band]
set top_north_band  [top_setting north_band]
set top_north_strip [top_setting north_strip_fraction]
set macro_height    28.0

set best {}
for {set rows [expr {int(($macro_height + $min_row_channel) / $row_h) + 1}]} {$rows < 400} {incr rows} {
  set core_h  [expr {$rows * $row_h}]
  set core_w  [snap [expr {$core_area / $core_h}] $site_w]
  set slice_w [expr {$core_w + 2 * $core_margin_x}]
  set slice_h [expr {$core_h + 2 * $core_margin_y}]
  set top_w   [expr {$slice_w + 2 * $top_column + 2 * $top_margin}]
  set top_h   [expr {$top_aspect * $top_w}]
  set south   [expr {(1.0 - $top_north_strip) * $top_h - $top_north_band \
                     - 4 * $slice_h - 3 * $top_channel - $top_margin}]
  set miss    [expr {abs($south - $top_south)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $core_w $core_h $south]
  }
}
lassign $best miss core_w core_h south
utl::info FLW 20 [format "slice core %.3f x %.3f um (cells %.0f, macros %.0f um2), top south band %.1f um" \
  $core_w $core_h $cell_area $macro_area $south]

set die_w [expr {$core_w + 2 * $core_margin_x}]
set die_h [expr {$core_h + 2 * $core_margin_y}]
initialize_floorplan \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_w - $core_margin_x}] [expr {$die_h - $core_margin_y}]] \
  -site      $site_name
source $tracks_tcl

# ----------------------------------------------------------------------------
# Plane stores
# ----------------------------------------------------------------------------
# Plane A's store sits west of the vote logic with its pins facing east, and
# plane B's store mirrors it, so that read data reaches the compare without
# crossing a macro. Banks of one store stand a channel apart: each pin edge
# faces rows that can hold its registers and keep their taps.
proc find_store {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  if {[llength $found] != 3} {
    utl::error FLW 21 "store pattern $pattern found [llength $found] macros, not 3"
  }
  return $found
}

set store_a [find_store $block $store_a_pattern]
set store_b [find_store $block $store_b_pattern]
set macro_w [expr {[[[lindex $store_a 0] getMaster] getWidth] / $scale}]
set macro_h [expr {[[[lindex $store_a 0] getMaster] getHeight] / $scale}]

set group_w  [expr {3 * $macro_w + 2 * $macro_channel}]
set free_w   [expr {$core_w - 2 * $group_w}]
set west_w   [snap [expr {$west_region * $free_w}] $site_w]
set east_w   [snap [expr {$east_region * $free_w}] $site_w]
set middle_w [expr {$free_w - $west_w - $east_w}]
foreach {name width} [list west $west_w middle $middle_w east $east_w] {
  if {$width < $min_tap_row} {
    utl::error FLW 22 "slice $name region $width um is under $min_tap_row um"
  }
}

# Flush with the core's north edge on a row boundary; the rows below carry
# the traffic that crosses the stores.
set core_y0  $core_margin_y
set macro_y  [expr {$core_y0 + floor(($core_h - $macro_h) / $row_h) * $row_h}]
set x_a      [expr {$core_margin_x + $west_w}]
set x_b      [expr {$core_margin_x + $west_w + $group_w + $middle_w}]

set index 0
foreach inst [lreverse $store_a] {
  set x [expr {$x_a + $index * ($macro_w + $macro_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation MY
  incr index
}
set index 0
foreach inst $store_b {
  set x [expr {$x_b + $index * ($macro_w + $macro_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation R0
  incr index
}
foreach inst [concat $store_a $store_b] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Store channels
# ----------------------------------------------------------------------------
# Soft blockages keep logic out of the channels between a store's banks.
# The placer put about 2,800 cells of the vote logic there, and their nets
# to the rest of it crossed the nearer bank on M6, the only horizontal
# layer free over a macro (run P34). Repair buffers may still be placed
# there.
foreach x_group [list $x_a $x_b] {
  for {set index 0} {$index < 2} {incr index} {
    set x0 [expr {$x_group + ($index + 1) * $macro_w + $index * $macro_channel}]
    create_blockage -region [list $x0 $macro_y [expr {$x0 + $macro_channel}] [expr {$core_y0 + $core_h}]] -soft
  }
}
