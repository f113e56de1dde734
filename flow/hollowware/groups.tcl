# ============================================================================
# groups.tcl : link and output registers beside their slices
# ============================================================================

# Wire length alone leaves a link register anywhere on the way from its
# slice's south pins to the band that it feeds. Each one is moved into the
# channel under its own slice, keeping its x, and the fault and fence output
# registers into the north band. They are held there while the timing-driven
# placement puts the rest around them, and detailed placement legalizes them.
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set row_h [expr {round(0.270 * $scale)}]
set halo  [expr {round($macro_halo * $scale)}]

set slice_boxes {}
foreach inst [$block getInsts] {
  if {[string match $slice_pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend slice_boxes [$inst getName] [$inst getBBox]
  }
}
set slice_boxes [lsort -stride 2 -index 0 $slice_boxes]
set stack_top 0
foreach {name box} $slice_boxes {
  set stack_top [expr {max($stack_top, [$box yMax])}]
}

proc move_into {inst x0 y0 x1 y1} {
  global row_h
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($x, $x0), $x1 - $width)}]
  set y [expr {min(max($y, $y0), $y1 - $row_h)}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::held_cells $inst
}

# Link registers, by channel
set channel 0
set moved 0
foreach {name box} $slice_boxes {
  set prefix "g_link\[$channel\].u_link."
  set y1 [expr {[$box yMin] - $halo}]
  set y0 [expr {$y1 - round(($slice_channel - 2 * $macro_halo) * $scale)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] != 0} continue
    move_into $inst [$box xMin] $y0 [$box xMax] $y1
    incr count
  }
  if {$count == 0} {
    utl::error FLW 90 "no link register of channel $channel under $prefix"
  }
  utl::info FLW 91 "channel $channel: $count link cells under $name"
  incr moved $count
  incr channel
}

# Output registers
set core    [$block getCoreArea]
set strip_y [expr {round((1.0 - $north_strip_fraction) * [[$block getDieArea] yMax])}]
set count 0
foreach port $north_ports {
  foreach inst [$block getInsts] {
    if {[string first "$port\$" [$inst getName]] != 0} continue
    move_into $inst [$core xMin] [expr {$stack_top + $halo}] [$core xMax] $strip_y
    incr count
  }
}
if {$count != [llength $north_ports]} {
  utl::error FLW 92 "found $count output registers for [llength $north_ports] north ports"
}
utl::info FLW 93 "$moved link cells and $count output registers moved beside their pins"

# Edge registers
# The east stages' port registers are held in the east column beside their
# slice. Left free, g_edge[3].u_east.slice_room and voted_valid were placed
# under the slice stack's south-east corner in runs R4 and R6 at both
# revisions, on a south tap leaf 25 to 55 ps after the mean clock arrival,
# and at revision B of R4 three more stood in channel mouths. No region is
# used: the column also holds hold cells, port buffers, clock delay cells
# and spare clusters. The west stages' port registers stayed in their
# column in every run; held too, the ones that the first pass leaves in the
# channels piled up on the band edges and the timing-driven placement
# diverged (GPL-0305).
source flow/port_registers.tcl
set stack_x1 [$core xMin]
foreach {name box} $slice_boxes {
  set stack_x1 [expr {max($stack_x1, [$box xMax])}]
}
set held_edge 0
foreach name [dict keys [port_register_pins core_clk]] {
  if {![regexp {^g_edge\\?\[(\d+)\\?\]\.u_east\.} $name -> slice]} continue
  set box [dict get $slice_boxes u_slice$slice]
  move_into [$block findInst $name] [expr {$stack_x1 + $halo}] [$box yMin] [$core xMax] [$box yMax]
  incr held_edge
}
utl::info FLW 155 "$held_edge east port registers held in their column"
