# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 80 "scan stitch: $name is not a port of [$block getName]"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc port_center {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Clock gates and buffers are passed through up to the input port, which
# names the domain. Any other cell on a clock net ends the trace unresolved.
proc clock_root {net} {
  global clock_roots
  set start $net
  if {[info exists clock_roots($start)]} {
    return $clock_roots($start)
  }
  set root ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} break
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB*x* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_roots($start) $root
  return $root
}

# ----------------------------------------------------------------------------
# Ports and clock gates
# ----------------------------------------------------------------------------
set enable_net [port_net $block $scan_enable_port]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SE] getNet] ne $enable_net} {
    utl::error FLW 81 "scan stitch: clock gate [$inst getName] has SE off $scan_enable_port"
  }
  incr gates
}
utl::info FLW 82 "scan stitch: $gates clock gates with SE on $scan_enable_port"

set chain_count 0
while {[$block findBTerm ${scan_in_port}\[$chain_count\]] ne "NULL"} {
  incr chain_count
}
if {$chain_count != $scan_chain_count} {
  utl::error FLW 83 "scan stitch: $chain_count bits of $scan_in_port, settings give $scan_chain_count chains"
}

# ----------------------------------------------------------------------------
# Chains through hardened blocks
# ----------------------------------------------------------------------------
# A block's chains are joined to the top's ports in the RTL. Each must reach
# its ports directly or through buffers, and its scan enable must be the
# top's.
proc through_buffers {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set chain_owner {}
foreach {instance block_chains} $scan_block_chains {
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    utl::error FLW 84 "scan stitch: $instance is not a block instance"
  }
  if {[[$inst findITerm $scan_enable_port] getNet] ne $enable_net} {
    utl::error FLW 85 "scan stitch: $instance/$scan_enable_port is off the top's $scan_enable_port"
  }
  foreach chain $block_chains {
    set local [lsearch -exact $block_chains $chain]
    set in_pin  [$inst findITerm ${scan_in_port}\[$local\]]
    set out_pin [$inst findITerm ${scan_out_port}\[$local\]]
    set in_net  [$in_pin getNet]
    if {$in_net eq "NULL" || [through_buffers $in_net] ne [port_net $block ${scan_in_port}\[$chain\]]} {
      utl::error FLW 86 "scan stitch: $instance/${scan_in_port}\[$local\] is not on ${scan_in_port}\[$chain\]"
    }
    if {[through_buffers [port_net $block ${scan_out_port}\[$chain\]]] ne [$out_pin getNet]} {
      utl::error FLW 86 "scan stitch: $instance/${scan_out_port}\[$local\] does not drive ${scan_out_port}\[$chain\]"
    }
    dict set chain_owner $chain [list $instance $local]
  }
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------
set flops {}
set unresolved {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_domains $root]} {
    lappend unresolved "[$inst getName] ($root)"
    continue
  }
  set box [$inst getBBox]
  dict lappend flops $root [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $unresolved]} {
  utl::error FLW 87 "scan stitch: [llength $unresolved] scan flops outside the scan domains, first [lindex $unresolved 0]"
}

foreach pattern $scan_first_stages {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    utl::error FLW 88 "scan stitch: synchronizer pattern $pattern matches no scan flop"
  }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Nearest-neighbour walk from the first chain's scan input. Flops are binned
# on a square grid, and a ring of bins is searched only while it can still
# hold a nearer flop than the best found.
proc location_walk {points x y bin} {
  foreach point $points {
    lassign $point inst px py
    lappend bins([expr {$px / $bin}],[expr {$py / $bin}]) $point
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set reach [expr {(max($x, [tcl::mathfunc::max {*}$xs]) + max($y, [tcl::mathfunc::max {*}$ys])) / $bin + 2}]
  set order {}
  set left [llength $points]
  while {$left > 0} {
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    set best ""
    set best_distance 0
    for {set ring 0} {$ring <= $reach} {incr ring} {
      for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
        set step [expr {($i == $bx - $ring || $i == $bx + $ring) ? 1 : 2 * $ring}]
        for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j $step} {
          if {![info exists bins($i,$j)]} continue
          foreach point $bins($i,$j) {
            set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $point
              set best_distance $distance
              set best_bin $i,$j
            }
          }
        }
      }
      if {$best ne "" && $best_distance <= $ring * $bin} break
    }
    set members $bins($best_bin)
    set bins($best_bin) [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
    lappend order $best
    lassign $best inst x y
    incr left -1
  }
  return $order
}

set bin [expr {round(3.0 * $scale)}]
set chains {}

# ----------------------------------------------------------------------------
# Runs behind the blocks' chains
# ----------------------------------------------------------------------------
# A run of the top's flops follows a block's chain, from the block's scan
# output to the port. It never goes ahead of the block, whose scan input
# the RTL drives from the port. Each block chain takes the flops nearest to
# its block's scan output pin.
#
# A flop at a chain's end or start is a port register in functional mode,
# whose clock must reach it near the mean of all registers. A gated flop
# takes its gate's subtree on top: in run R6 the chain 8 ends, log_window[261]
# and [264], came 47 to 49 ps after the mean behind the log window's gate.
# Ends and starts are taken among ungated flops only.
proc behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match HB*x* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc end_at_port {members block port} {
  global scan_first_stages
  lassign [port_center $block $port] out_x out_y
  set nearest -1
  set nearest_distance {}
  for {set k 0} {$k < [llength $members]} {incr k} {
    lassign [lindex $members $k] inst px py
    if {[behind_gate $inst] || [matches_any [$inst getName] $scan_first_stages]} continue
    set distance [expr {abs($px - $out_x) + abs($py - $out_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $k
      set nearest_distance $distance
    }
  }
  if {$nearest < 0} {
    utl::error FLW 99 "scan stitch: no ungated flop to end the chain at $port"
  }
  set end [lindex $members $nearest]
  return [concat [lreplace $members $nearest $nearest] [list $end]]
}

proc start_off_gate {members} {
  for {set k 0} {$k < [llength $members]} {incr k} {
    if {![behind_gate [lindex $members $k 0]]} break
  }
  if {$k == [llength $members]} {
    utl::error FLW 99 "scan stitch: a chain holds only gated flops"
  }
  return [linsert [lreplace $members $k $k] 0 [lindex $members $k]]
}

# No chain may end on a synchronizer's first stage: it would drive the
# scan output straight from a flop that can go metastable.
proc end_off_synchronizer {members} {
  global scan_first_stages
  set last [expr {[llength $members] - 1}]
  if {[matches_any [[lindex $members $last 0] getName] $scan_first_stages]} {
    for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
      if {![matches_any [[lindex $members $k 0] getName] $scan_first_stages]} break
    }
    if {$k < 0} {
      utl::error FLW 91 "scan stitch: a chain holds only synchronizer first stages"
    }
    set moved [lindex $members $last]
    lset members $last [lindex $members $k]
    lset members $k $moved
  }
  return $members
}

set runs {}
if {[info exists scan_block_runs]} {
  lassign $scan_block_runs run_domain run_length
  if {![dict exists $flops $run_domain]} {
    utl::error FLW 89 "scan stitch: no scan flop in domain $run_domain"
  }
  set pool [dict get $flops $run_domain]
  foreach chain [lsort -integer [dict keys $chain_owner]] {
    lassign [dict get $chain_owner $chain] instance local
    set out_pin [[$block findInst $instance] findITerm ${scan_out_port}\[$local\]]
    set box [$out_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked [lsort -integer -index 0 [lmap point $pool {
      list [expr {abs([lindex $point 1] - $pin_x) + abs([lindex $point 2] - $pin_y)}] $point
    }]]
    if {[llength $ranked] <= $run_length} {
      utl::error FLW 97 "scan stitch: $run_domain has too few flops for runs of $run_length"
    }
    set members [lmap entry [lrange $ranked 0 [expr {$run_length - 1}]] {lindex $entry 1}]
    set pool [lmap entry [lrange $ranked $run_length end] {lindex $entry 1}]
    set members [end_at_port [location_walk $members $pin_x $pin_y $bin] $block ${scan_out_port}\[$chain\]]
    dict set runs $chain [list $run_domain $members $out_pin $pin_x $pin_y]
  }
  dict set flops $run_domain $pool
}

dict for {domain domain_chains} $scan_domains {
  if {![dict exists $flops $domain]} {
    utl::error FLW 89 "scan stitch: no scan flop in domain $domain"
  }
  lassign [port_center $block ${scan_in_port}\[[lindex $domain_chains 0]\]] x y
  set order [location_walk [dict get $flops $domain] $x $y $bin]
  set count [llength $order]
  set parts [llength $domain_chains]
  set start 0
  set part 0
  foreach chain $domain_chains {
    set length [expr {$count / $parts + ($part < $count % $parts)}]
    incr part
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    if {![llength $members]} {
      utl::error FLW 90 "scan stitch: chain $chain of $domain is empty"
    }

    # A level whose scan outputs are timed in functional mode ends each chain
    # on the flop nearest its scan output, since the walk can end anywhere.
    if {[info exists scan_end_at_port] && $scan_end_at_port} {
      set members [end_at_port [start_off_gate $members] $block ${scan_out_port}\[$chain\]]
    } else {
      set members [end_off_synchronizer $members]
    }
    dict set chains $chain [list $domain $members]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# The RTL drives each scan output low through a port buffer. The buffer is
# kept and fed from the chain, and a tie left without loads is removed.
proc drive_scan_out {block net source chain} {
  global buffer_cell
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
      set driver NULL
    } elseif {![string match BUF* $master]} {
      utl::error FLW 92 "scan stitch: [$net getName] is driven by logic ([$inst getName])"
    }
  }
  if {$driver eq "NULL"} {
    lassign $buffer_cell buffer_master - output
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_out_buffer_$chain]
    [$inst findITerm $output] connect $net
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set driver [$inst findITerm $output]
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set input_pin $iterm
    }
  }
  set old [$input_pin getNet]
  $input_pin disconnect
  $input_pin connect $source
  if {$old ne "NULL" && $old ne $source} {
    set tie [net_driver $old]
    if {[llength [$old getITerms]] == 1 && $tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old
    }
  }
}

set wire_total 0.0
dict for {chain entry} $chains {
  lassign $entry domain members
  set previous [port_net $block ${scan_in_port}\[$chain\]]
  lassign [port_center $block ${scan_in_port}\[$chain\]] px py
  set wire 0
  foreach member $members {
    lassign $member inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_[$inst getId]]
      $qn connect $previous
    }
    incr wire [expr {abs($x - $px) + abs($y - $py)}]
    set px $x
    set py $y
  }
  lassign [port_center $block ${scan_out_port}\[$chain\]] x y
  incr wire [expr {abs($x - $px) + abs($y - $py)}]
  drive_scan_out $block [port_net $block ${scan_out_port}\[$chain\]] $previous $chain
  dict lappend chains $chain [expr {$wire / $scale}]
  set wire_total [expr {$wire_total + $wire / $scale}]
}

# A run takes the block's scan output from the port. Buffers that placement
# put between the block pin and the port are taken out, and the port gets a
# buffer of its own.
dict for {chain entry} $runs {
  lassign $entry domain members out_pin px py
  set port [port_net $block ${scan_out_port}\[$chain\]]
  set previous [$out_pin getNet]
  set net $previous
  set buffers {}
  while {$net ne $port} {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 98 "scan stitch: [$out_pin getName] reaches ${scan_out_port}\[$chain\] through more than buffers"
    }
    lappend buffers $inst
    set net [[$inst getFirstOutput] getNet]
  }
  foreach inst $buffers {
    set output [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    if {$output ne $port} {
      odb::dbNet_destroy $output
    }
  }
  if {$previous eq $port} {
    $out_pin disconnect
    set previous [odb::dbNet_create $block scan_run$chain]
    $out_pin connect $previous
  }
  set wire 0
  foreach member $members {
    lassign $member inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_[$inst getId]]
      $qn connect $previous
    }
    incr wire [expr {abs($x - $px) + abs($y - $py)}]
    set px $x
    set py $y
  }
  lassign [port_center $block ${scan_out_port}\[$chain\]] x y
  incr wire [expr {abs($x - $px) + abs($y - $py)}]
  drive_scan_out $block [port_net $block ${scan_out_port}\[$chain\]] $previous $chain
  dict set runs $chain [list $domain $members $out_pin [expr {$wire / $scale}]]
  set wire_total [expr {$wire_total + $wire / $scale}]
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# Each chain is followed again from its scan input through the SI pins, so
# that a flop left out, met twice or reached from elsewhere fails here.
proc trace_chain {net out_driver} {
  upvar seen seen
  set traced {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] > 1} {
      utl::error FLW 93 "scan stitch: a chain forks at net [$net getName]"
    }
    if {![llength $next]} break
    set inst [lindex $next 0]
    if {[dict exists $seen [$inst getName]]} {
      utl::error FLW 93 "scan stitch: [$inst getName] is met twice"
    }
    dict set seen [$inst getName] 1
    lappend traced $inst
    set net [[$inst findITerm QN] getNet]
  }
  set reached 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq [$out_driver getInst]} {
      set reached 1
    }
  }
  if {!$reached} {
    return {}
  }
  return $traced
}

set seen {}
dict for {chain entry} $chains {
  lassign $entry domain members
  set traced [trace_chain [port_net $block ${scan_in_port}\[$chain\]] \
    [net_driver [port_net $block ${scan_out_port}\[$chain\]]]]
  if {$traced ne [lmap member $members {lindex $member 0}]} {
    utl::error FLW 94 "scan stitch: chain $chain traces [llength $traced] flops, not its [llength $members]"
  }
}
dict for {chain entry} $runs {
  lassign $entry domain members out_pin
  set traced [trace_chain [$out_pin getNet] [net_driver [port_net $block ${scan_out_port}\[$chain\]]]]
  if {$traced ne [lmap member $members {lindex $member 0}]} {
    utl::error FLW 94 "scan stitch: the run of chain $chain traces [llength $traced] flops, not its [llength $members]"
  }
}
set left_out 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    incr left_out
  }
}
if {$left_out} {
  utl::error FLW 95 "scan stitch: $left_out scan flops on no chain"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report $level_dir/reports/scan_chains.txt
set handle [open $report w]
puts $handle "# Scan chains of [$block getName], written by flow/scan_stitch.tcl"
puts $handle [format "%-6s %-10s %7s %9s %-12s %-12s %-12s %s" chain domain length wire_um scan_in scan_out block "first / last"]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set ports [list ${scan_in_port}\[$chain\] ${scan_out_port}\[$chain\]]
  if {[dict exists $chains $chain]} {
    lassign [dict get $chains $chain] domain members wire
    puts $handle [format "%-6d %-10s %7d %9.1f %-12s %-12s %-12s %s / %s" $chain $domain [llength $members] $wire \
      {*}$ports - [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  } elseif {[dict exists $runs $chain]} {
    lassign [dict get $runs $chain] domain members out_pin wire
    puts $handle [format "%-6d %-10s %7d %9.1f %-12s %-12s %-12s %s / %s" $chain $domain [llength $members] $wire \
      {*}$ports [join [dict get $chain_owner $chain] :] [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  } elseif {[dict exists $chain_owner $chain]} {
    puts $handle [format "%-6d %-10s %7s %9s %-12s %-12s %-12s %s" $chain block - - \
      {*}$ports [join [dict get $chain_owner $chain] :] -]
  } else {
    utl::error FLW 90 "scan stitch: chain $chain has no flops and no block"
  }
}
foreach chain [lsort -integer [concat [dict keys $chains] [dict keys $runs]]] {
  set members [lindex [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : [dict get $runs $chain]}] 1]
  puts $handle ""
  puts $handle "chain $chain"
  foreach member $members {
    puts $handle [[lindex $member 0] getName]
  }
}
close $handle
utl::info FLW 96 [format "scan stitch: %d flops on %d chains, %.1f um of chain, see %s" \
  [dict size $seen] [expr {[dict size $chains] + [dict size $runs]}] $wire_total $report]
