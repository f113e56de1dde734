# ============================================================================
# pins.tcl : top pin edges, channel by channel
# ============================================================================

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# West and east: the links of channel c stand in front of slice c, inside
# its height, so that no pin lies in the north strip.
set channel 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [lsearch -all -inline -glob [$block getInsts] *]] {
  if {![string match $slice_pattern [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y0  [expr {[$box yMin] / $scale}]
  set y1  [expr {[$box yMax] / $scale}]
  set low [expr {176 * $channel}]
  set bits {}
  for {set bit $low} {$bit < $low + 176} {incr bit} {
    lappend bits $bit
  }
  set west {}
  set east {}
  foreach plane {a b} {
    lappend west plane_${plane}_valid\[$channel\] plane_${plane}_ready\[$channel\]
    foreach bit $bits {
      lappend west plane_${plane}_flit\[$bit\]
    }
  }
  lappend east voted_valid\[$channel\] voted_ready\[$channel\]
  foreach bit $bits {
    lappend east voted_flit\[$bit\]
  }
  set_io_pin_constraint -pin_names [get_ports $west] -region left:$y0-$y1
  set_io_pin_constraint -pin_names [get_ports $east] -region right:$y0-$y1
  incr channel
}

# North: fault and fence outputs, the only pins in the strip.
# South: register port, clocks, resets and scan.
set_io_pin_constraint -pin_names [get_ports {fence_* fault_*}] -region top:*
set_io_pin_constraint -pin_names [get_ports {reg_* core_clk core_rst_n scan_*}] -region bottom:*

place_pins \
  -hor_layers       $pin_layers_west \
  -ver_layers       $pin_layers_south \
  -corner_avoidance 2.0 \
  -min_distance     1 \
  -min_distance_in_tracks
