# ============================================================================
# clock_report.tcl : clock insertion delay and skew at the registers
# ============================================================================

source flow/common.tcl
set stage   $::env(STAGE)
set corner  $::env(CLOCK_CORNER)
set corners $::env(CLOCK_CORNERS)
set ::clock_tree_built 1
open_checkpoint $stage $corner

# Parasitics before the SDC, whose reference register for the port budgets
# is chosen when it is read.
set spef $level_dir/$stage.$corner.spef
if {[file exists $spef]} {
  read_spef -corner $corner $spef
} else {
  estimate_parasitics -placement
}
read_constraints func

# ----------------------------------------------------------------------------
# Tree present
# ----------------------------------------------------------------------------
set tree_buffers [concat $cts_root_buffer $cts_buffers]
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $tree_buffers} {
    incr buffers
  }
}
if {$buffers == 0} {
  utl::error FLW 100 "$stage has no clock tree buffers"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    utl::error FLW 101 "clock [get_name $clock] is ideal in $stage"
  }
}

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# Port registers take their D from a port, or drive one from their Q,
# through combinational logic alone. A hardened block times as one register
# at its clock pin; it is reported in a group of its own.
set register_pins {}
set by_instance [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] name] in [dict keys $level_blocks]} continue
  lappend register_pins $pin
  dict set by_instance [get_full_name $cell] $pin
}

set port_instances [dict create]
foreach port [all_inputs -no_clocks] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $by_instance $name]} {
      dict set port_instances $name 1
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $by_instance $name]} {
      dict set port_instances $name 1
    }
  }
}
set port_pins {}
foreach name [dict keys $port_instances] {
  lappend port_pins [dict get $by_instance $name]
}

set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $level_macros} continue
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [get_pins [$inst getName]/$pin_name]
    }
  }
}

# A block's clock pins are the pins named as a clock's source port.
set block_pins {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach {name dir} $level_blocks {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $name} continue
    foreach pin_name $clock_ports {
      if {[$inst findITerm $pin_name] ne "NULL"} {
        lappend block_pins [get_pins [$inst getName]/$pin_name]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Late arrival of the rising edge at each clock pin, in ps. The timer runs
# only on demand, so a slack query comes first.
worst_slack -max
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
      utl::error FLW 102 "no clock arrival at [get_full_name $pin]"
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return $times
}

proc group_line {corner group times} {
  if {![llength $times]} {
    return [format "%-8s %-10s %9d %9s %9s %9s %9s" $corner $group 0 - - - -]
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%-8s %-10s %9d %9.1f %9.1f %9.1f %9.1f" \
    $corner $group [llength $times] $low $mean $high [expr {$high - $low}]]
}

set register_times [arrivals $register_pins]
if {[tcl::mathfunc::max {*}$register_times] <= 0.0} {
  utl::error FLW 103 "clock arrivals in $stage are all zero"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The first corner starts the file, the others append to it.
set path $level_dir/reports/clock.txt
if {$corner eq [lindex $corners 0]} {
  set handle [open $path w]
  puts $handle "Clock arrival at register clock pins, $stage, late rising edge, ps"
  puts $handle [format "%-8s %-10s %9s %9s %9s %9s %9s" corner group pins min mean max skew]
} else {
  set handle [open $path a]
}
# With more than one clock, the register groups are split by clock.
set clocks [all_clocks]
if {[llength $clocks] == 1} {
  set groups [list all $register_times port [arrivals $port_pins]]
} else {
  set groups {}
  foreach clock $clocks {
    set clocked [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
      dict set clocked [get_full_name $pin] 1
    }
    foreach {group pins} [list all $register_pins port $port_pins] {
      set members [lmap pin $pins {
        if {![dict exists $clocked [get_full_name $pin]]} continue
        set pin
      }]
      lappend groups $group:[get_name $clock] [arrivals $members]
    }
  }
}
lappend groups sram [arrivals $macro_pins]
if {[llength $block_pins]} {
  set block_times [arrivals $block_pins]
  lappend groups block $block_times
}

# Block registers: the clock pin's arrival plus the block's own insertion,
# the mean of the shortest and longest clock tree path in its view.
foreach {name dir} $level_blocks {
  set view [open $dir/$name.$corner.lib]
  set text [read $view]
  close $view
  set insertion {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 105 "$dir/$name.$corner.lib has no ${kind}_clock_tree_path"
    }
    lappend insertion $value
  }
  set offset [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
  lappend groups block_regs [lmap time $block_times {expr {$time + $offset}}]
}
foreach {group times} $groups {
  set line [group_line $corner $group $times]
  puts $handle $line
  utl::info FLW 104 "clock $line"
}
close $handle
