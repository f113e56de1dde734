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
set plain_lib $out/$level.$view.plain.lib
write_timing_model -library_name ${level}_$view -cell_name $design_name $plain_lib

# ----------------------------------------------------------------------------
# Derates and input slew in the model's input checks
# ----------------------------------------------------------------------------
# write_timing_model gives each input one setup and one hold value for each
# transition, from the slice's clock and data paths without the SDC's
# derates and at an input slew of 0. Flat timing applies the derates (early
# capture clock, late data for setup, the reverse for hold) and the top's
# real slew. Run R1 read +40.6 ps at the top and -15.5 ps flat on
# u_slice3/plane_a_flit[73] at SS: 42.4 ps of that were the derates and
# about 14 ps the input slew (45 ps at the top, where the model had 0).
#
# Here each input is timed again from an input delay of 0 on the ideal
# clock, which is what the model's values hold: once as the model was
# written (no derates, slew 0), once with the derates, setup at the slew
# limit below and hold at slew 0. The difference is added to the model's
# value, never taken from it, and the limit is written into each data
# input as its max_transition, so that the top keeps its slews under the
# slew that setup was judged at. At the top of run R1, 166 of 1,492 slice
# inputs were above 80 ps at SS, 67 above 55 ps at TT and 80 above 45 ps
# at FF. An input with a check in the model but no path here stops the
# run.
set slew_limit [dict get {slow 80 typical 55 fast 45} $view]

proc input_checks {lib} {
  # pin -> {setup_rising|hold_rising} -> {rise|fall} -> value
  set checks {}
  set pin ""; set type ""; set edge ""; set related ""
  set file [open $lib]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set pin $name; set type ""; set edge "" }
    if {[regexp {^\s*timing\(\)} $line]} { set type ""; set edge ""; set related "" }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
    if {$type in {setup_rising hold_rising} && $related ne ""} {
      dict set ::check_clock_pins $pin $related 1
    }
    if {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$type in {setup_rising hold_rising} && $template ne "scalar"} {
        error "abstract: $pin $type ${edge}_constraint is a table ($template), not a scalar"
      }
    }
    if {$type in {setup_rising hold_rising} && $edge ne "" &&
        [regexp {^\s*values\("([-0-9.eE+]+)"\)} $line -> value]} {
      dict set checks $pin $type $edge $value
      set edge ""
    }
  }
  close $file
  return $checks
}

# An input's slack for one transition is read at the port, which is the
# start of every path through it, after one search of the whole slice.
proc input_slack {port edge delay} {
  set slack [get_property $port slack_${delay}_$edge]
  if {![string is double -strict $slack] || abs($slack) > 1e20} { return "" }
  return $slack
}

# A path from one input can end on another clock's registers, which the
# model, with its checks against one clock pin, does not hold. Such an
# input is timed again below against its own clock alone.
proc input_slack_to_clock {port edge delay clock} {
  set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay]
  if {$ends eq ""} { return "" }
  return [get_property [lindex $ends 0] slack]
}

set check_clock_pins {}
set checks [input_checks $plain_lib]
set ports [dict keys $checks]
foreach name $ports {
  set related [dict keys [dict get $check_clock_pins $name]]
  if {[llength $related] != 1} {
    error "abstract: $name has checks against [llength $related] clock pins ($related); one is supported"
  }
}
proc related_pin {name} {
  return [lindex [dict keys [dict get $::check_clock_pins $name]] 0]
}

# Each input is timed against the clock of the pin that its checks name,
# from an input delay of 0. The SDC is read again further on, which makes
# its clocks anew, so they are looked up by name each time.
proc zero_input_delays {names} {
  set clock_of {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] [get_full_name $clock]
    }
  }
  foreach name $names {
    set related [related_pin $name]
    if {![dict exists $clock_of $related]} {
      error "abstract: no clock is defined on $related, which $name's checks name"
    }
    set_input_delay 0 -clock [get_clocks [dict get $clock_of $related]] [get_ports $name]
  }
  return $clock_of
}
zero_input_delays $ports

# slack: pin -> type -> edge; types limits the pass to setup or hold.
proc measure {pass names slew types {clock_of {}}} {
  global checks
  set result {}
  set_input_transition $slew [get_ports $names]
  foreach name $names {
    set port [get_ports $name]
    dict for {type edges} [dict get $checks $name] {
      if {$type ni $types} continue
      set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
      foreach edge [dict keys $edges] {
        if {[dict size $clock_of]} {
          set clock [get_clocks [dict get $clock_of [related_pin $name]]]
          set slack [input_slack_to_clock $port $edge $delay $clock]
        } else {
          set slack [input_slack $port $edge $delay]
        }
        if {$slack eq ""} { error "abstract: $name has a $type check in the model but no $edge path ($pass)" }
        dict set result $name $type $edge $slack
      }
    }
  }
  return $result
}

set both {setup_rising hold_rising}
set setup_derated [measure setup_derated $ports $slew_limit setup_rising]
set hold_derated  [measure hold_derated $ports 0 hold_rising]
unset_timing_derate
set plain         [measure plain $ports 0 $both]

# The model's value plus the plain slack is the same for every input that
# is checked against one clock pin: the period less the uncertainty for
# setup, minus the uncertainty for hold; the median of these sums stands
# for it. An input whose sum lies more than 1 ps off may have a worse path
# to another clock (on the top of run P30, core_rst_n and reg_rst_n): it is
# timed again, without derates first, then with them once the SDC is read
# again, on paths to its own clock alone. Where its value still falls short
# of this session's timing, the model has left a constraint out, and the
# shortfall is added too: on the top of P30 these were the SDC's
# set_max_delay from the two resets, 409.9 ps (core_rst_n) and 9,079.9 ps
# (reg_rst_n, on a clock of 10 ns) at SS. A value above
# the session's is left as it is.
proc sums_off {names plain} {
  global checks
  set sums {}
  foreach name $names {
    dict for {type edges} [dict get $checks $name] {
      dict for {edge value} $edges {
        dict lappend sums "$type [related_pin $name]" [expr {$value + [dict get $plain $name $type $edge]}]
      }
    }
  }
  set middle {}
  dict for {key list} $sums {
    set list [lsort -real $list]
    set n [llength $list]
    dict set middle $key [expr {$n % 2 ? [lindex $list [expr {$n / 2}]] :
                               ([lindex $list [expr {$n / 2 - 1}]] + [lindex $list [expr {$n / 2}]]) / 2.0}]
  }
  return $middle
}
set middle [sums_off $ports $plain]
set others {}
foreach name $ports {
  dict for {type edges} [dict get $checks $name] {
    dict for {edge value} $edges {
      set sum [expr {$value + [dict get $plain $name $type $edge]}]
      if {abs($sum - [dict get $middle "$type [related_pin $name]"]) > 1.0} {
        lappend others $name
      }
    }
  }
}
set others [lsort -unique $others]
set shortfall {}
if {[llength $others]} {
  utl::warn FLW 130 "abstract: [llength $others] inputs have paths to another clock, timed again on their own clock: $others"
  set clock_of [zero_input_delays $others]
  set plain [dict merge $plain [measure plain_own_clock $others 0 $both $clock_of]]
  foreach name $others {
    dict for {type edges} [dict get $checks $name] {
      dict for {edge value} $edges {
        set sum [expr {$value + [dict get $plain $name $type $edge]}]
        set mid [dict get $middle "$type [related_pin $name]"]
        if {$sum < $mid - 1.0} {
          dict set shortfall $name $type $edge [expr {$mid - $sum}]
          utl::warn FLW 131 [format "abstract: %s %s %s: the model's value is %.1f ps short of this session's timing on its own clock; added" $name $type $edge [expr {$mid - $sum}]]
        }
      }
    }
  }
  read_constraints func
  set clock_of [zero_input_delays $ports]
  set setup_derated [dict merge $setup_derated [measure setup_derated_own_clock $others $slew_limit setup_rising $clock_of]]
  set hold_derated  [dict merge $hold_derated  [measure hold_derated_own_clock $others 0 hold_rising $clock_of]]
}

set added {}
set gaps [open $out/$level.$view.gaps.txt w]
puts $gaps "# Generated by flow/abstract.tcl: what the derates and a slew of $slew_limit ps (setup)"
puts $gaps "# add to the model's input checks of $level at $view, ps"
puts $gaps "# pin type edge plain_value derates_and_slew shortfall"
dict for {name types} $checks {
  dict for {type edges} $types {
    set derated [expr {$type eq "setup_rising" ? $setup_derated : $hold_derated}]
    dict for {edge value} $edges {
      set gap [expr {max(0.0, [dict get $plain $name $type $edge] - [dict get $derated $name $type $edge])}]
      set short [expr {[dict exists $shortfall $name $type $edge] ? [dict get $shortfall $name $type $edge] : 0.0}]
      dict set added $name $type $edge [expr {$gap + $short}]
      puts $gaps [format "%s %s %s %.3f %.3f %.3f" $name $type $edge $value $gap $short]
    }
  }
}
close $gaps

# Rewrite the Liberty with the added values and the slew limit.
set in  [open $plain_lib]
set lib [open $out/$level.$view.lib w]
set pin ""; set type ""; set edge ""; set commented 0
while {[gets $in line] >= 0} {
  if {[regexp {^(\s*)comment\s*:\s*"";} $line -> lead]} {
    set line "${lead}comment : \"Generated by flow/abstract.tcl from write_timing_model: input setup and hold values include the SDC's derates, setup at an input slew of $slew_limit ps, which each data input takes as its max_transition\";"
    incr commented
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set pin $name; set type ""; set edge "" }
  if {[regexp {^\s*bus\(} $line]} { set pin ""; set type ""; set edge "" }
  if {[regexp {^\s*timing\(\)} $line]} { set type ""; set edge "" }
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
  regexp {^\s*(rise|fall)_constraint\(} $line -> edge
  if {[regexp {^(\s*)values\("([-0-9.eE+]+)"\)(.*)$} $line -> lead value tail] &&
      $edge ne "" && [dict exists $added $pin $type $edge]} {
    set line [format {%svalues("%.5f")%s} $lead [expr {$value + [dict get $added $pin $type $edge]}] $tail]
    set edge ""
  }
  puts $lib $line
  if {[dict exists $checks $pin] && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> lead]} {
    puts $lib "${lead}max_transition : $slew_limit;"
  }
}
close $in
close $lib
if {$commented != 1} { error "abstract: the model has $commented empty comment lines, not one" }
file delete $plain_lib
