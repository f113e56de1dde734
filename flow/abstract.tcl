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
# at FF. A model value that does not match the session's own timing (the
# sum of value and slack differing between inputs by more than 1 ps) stops
# the run, as does an input with a check in the model but no path here.
set slew_limit [dict get {slow 80 typical 55 fast 45} $view]

proc input_checks {lib} {
  # pin -> {setup_rising|hold_rising} -> {rise|fall} -> value
  set checks {}
  set pin ""; set type ""; set edge ""
  set file [open $lib]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set pin $name; set type ""; set edge "" }
    if {[regexp {^\s*timing\(\)} $line]} { set type ""; set edge "" }
    regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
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

set checks [input_checks $plain_lib]
set clocks [all_clocks]
if {[llength $clocks] != 1} { error "abstract: [llength $clocks] clocks, the model's inputs are timed against one" }
set ports [dict keys $checks]
foreach name $ports {
  set_input_delay 0 -clock $clocks [get_ports $name]
}

# slack: pass -> pin -> type -> edge
proc measure {pass slew} {
  global ports checks
  set result {}
  set_input_transition $slew [get_ports $ports]
  foreach name $ports {
    set port [get_ports $name]
    dict for {type edges} [dict get $checks $name] {
      set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
      foreach edge [dict keys $edges] {
        set slack [input_slack $port $edge $delay]
        if {$slack eq ""} { error "abstract: $name has a $type check in the model but no $edge path ($pass)" }
        dict set result $name $type $edge $slack
      }
    }
  }
  return $result
}

set setup_derated [measure setup_derated $slew_limit]
set hold_derated  [measure hold_derated 0]
unset_timing_derate
set plain         [measure plain 0]

# The model's value plus the plain slack is the same for every input: the
# period less the uncertainty for setup, minus the uncertainty for hold.
foreach type {setup_rising hold_rising} {
  set sums {}
  dict for {name types} $checks {
    if {![dict exists $types $type]} continue
    dict for {edge value} [dict get $types $type] {
      lappend sums [expr {$value + [dict get $plain $name $type $edge]}]
    }
  }
  set sums [lsort -real $sums]
  if {[llength $sums] && [lindex $sums end] - [lindex $sums 0] > 1.0} {
    error "abstract: $type values do not match this session's timing: value plus slack spans [lindex $sums 0] to [lindex $sums end]"
  }
}

set added {}
set gaps [open $out/$level.$view.gaps.txt w]
puts $gaps "# Generated by flow/abstract.tcl: what the derates and a slew of $slew_limit ps (setup)"
puts $gaps "# add to the model's input checks of $level at $view, ps"
puts $gaps "# pin type edge plain_value added"
dict for {name types} $checks {
  dict for {type edges} $types {
    set derated [expr {$type eq "setup_rising" ? $setup_derated : $hold_derated}]
    dict for {edge value} $edges {
      set gap [expr {max(0.0, [dict get $plain $name $type $edge] - [dict get $derated $name $type $edge])}]
      dict set added $name $type $edge $gap
      puts $gaps [format "%s %s %s %.3f %.3f" $name $type $edge $value $gap]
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
