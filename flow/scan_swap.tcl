# ============================================================================
# scan_swap.tcl : replace each plain flop by its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 10 "scan swap: $name is not a port of [$block getName]"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set enable_net [port_net $block scan_enable]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# SDFH has only QN, like the DFFHQN it replaces, so chains invert. SI is tied
# to the flop's own QN until the chains are stitched by location.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
    if {[string match DFF* $master_name]} {
      lappend refused [$inst getName]
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    lappend refused [$inst getName]
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  set output [dict get $nets QN]
  if {$output ne "NULL"} {
    [$scan findITerm SI] connect $output
  }
  incr swapped
}

if {[llength $refused]} {
  utl::error FLW 11 "scan swap: no twin for [llength $refused] flops, first [lindex $refused 0]"
}
utl::info FLW 12 "scan swap: $swapped flops now scan flops"
