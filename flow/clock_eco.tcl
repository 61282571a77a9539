set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

# CLOCK ECO ON THE ROUTED DATABASE
# The global-route balance works on the router's estimate, which puts the
# long clock wires on other layers than the detailed router does: from run
# r32's layout, a tap's subtree arrives 0.09 to 0.21 ns earlier routed than
# estimated, a spread that no balance on the estimate can see
# (runs/r33_clock_eco.rst). This stage trims the core clock on extracted
# parasitics, as sign-off extracts them. Each round reads the arrivals at the slow corner, sizes the
# cells that drive registers, gives an early one a clock delay cell at its
# input, legalizes the changed cells with the rest locked, routes the
# changed nets again and extracts once more.

# Options that only the router's own build takes come from its hook file.
set route_options {}
if {[env_or PNR_HOOKS ""] ne ""} {
  source $::env(PNR_HOOKS)
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# CORNERS
source $flow_dir/corners.tcl
estimate_parasitics -placement
read_sdc $sdc_file
free_scan_enable
source $flow_dir/clock_common.tcl
set spef_dir [file dirname $::env(DB_OUT)]/spef_clock
set clock [lindex $clock_ports 0]
lassign [split $signal_layers -] bottom_layer top_layer

# Register clock pins by the cell that drives their net.
proc sink_groups {clock} {
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstDriverInst]
    if {$driver eq "NULL"} continue
    dict lappend groups [$driver getName] $pin
  }
  return $groups
}

proc arrival_range {pins offset} {
  set arrivals [lsort -real [lmap pin $pins {sink_arrival $pin}]]
  return [list [expr {[lindex $arrivals 0] + $offset}] [expr {[lindex $arrivals end] + $offset}]]
}

# How far a group of pins lies outside the window.
proc window_error {pins low high offset} {
  lassign [arrival_range $pins $offset] first last
  return [expr {max(0.0, $low - $first, $last - $high)}]
}

# Of the sizes within clock_eco_tolerance of the least window error, the
# one of least area is kept, as the balance does. The slew at the cell's
# loads holds.
# A size that makes the guard pins, the registers beside the cell's own,
# later than the guard limit is not taken.
proc trim_size {cell candidates slew_limit pins low high {offset 0.0} {guard {}} {guard_limit 0.0}} {
  set sta_cell [sta::db_to_sta_inst $cell]
  set limit_pins [load_pins $cell]
  set original [[$cell getMaster] getName]
  set choices [list [list $original [window_error $pins $low $high $offset] [[$cell getMaster] getArea]]]
  foreach candidate $candidates {
    if {$candidate eq $original} continue
    replace_cell $sta_cell $candidate
    if {[llength $guard] > 0 && [lindex [arrival_range $guard 0.0] 1] > $guard_limit} continue
    if {[worst_slew $limit_pins] <= $slew_limit} {
      lappend choices [list $candidate [window_error $pins $low $high $offset] [[$cell getMaster] getArea]]
    }
  }
  set least [lindex [lsort -real -index 1 $choices] 0 1]
  set near [lmap choice $choices {expr {[lindex $choice 1] <= $least + $::clock_eco_tolerance ? $choice : [continue]}}]
  set best [lindex [lsort -integer -index 2 $near] 0 0]
  replace_cell $sta_cell $best
  return [list [expr {$best ne $original}] $least]
}

proc sizes_of {cell} {
  set master [[$cell getMaster] getName]
  if {[lsearch -exact $::clock_gate_cells $master] >= 0} {
    return $::clock_gate_sizes
  }
  if {[string match clock_delay* [$cell getName]]} {
    return $::clock_delay_sizes
  }
  return $::clock_leaf_sizes
}

proc tree_cell {inst} {
  if {$inst eq "NULL"} { return 0 }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {[string match clock_* $name] || [lsearch -exact $::clock_gate_cells $master] >= 0}]
}

proc clock_input {cell} {
  foreach name {A CLK} {
    set iterm [$cell findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# One round of edits. The late end is brought in first, by sizing the
# latest drivers and a delay cell above them, then the window is set
# below the latest register, and every driver whose registers start before
# it is sized, or its own delay cell sized, or it gets a new delay cell.
proc trim_round {clock goal} {
  set groups [sink_groups $clock]
  set all [lsort -real [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {sink_arrival $pin}]]
  set median [lindex $all [expr {[llength $all] / 2}]]
  set resized 0
  set added 0
  set removed 0
  set split 0

  # SLEW
  # A driver of registers whose edge at them is slower than
  # clock_eco_sink_slew takes the smallest of its sizes that meets it, or
  # else its fastest. The tree stage sizes on the placement's estimate,
  # which reads the routed edge at the registers about a fifth fast, so a
  # leaf that it sized down can end over sign-off's clock-pin slew limit.
  # Its registers' new arrivals are then trimmed with the rest below.
  dict for {name pins} $groups {
    set cell [$::block findInst $name]
    if {![tree_cell $cell] || [worst_slew $pins] <= $::clock_eco_sink_slew} continue
    set sta_cell [sta::db_to_sta_inst $cell]
    set original [[$cell getMaster] getName]
    set choices {}
    foreach candidate [sizes_of $cell] {
      replace_cell $sta_cell $candidate
      lappend choices [list $candidate [worst_slew $pins] [[$cell getMaster] getArea]]
    }
    set meeting [lmap choice $choices {expr {[lindex $choice 1] <= $::clock_eco_sink_slew ? $choice : [continue]}}]
    if {[llength $meeting] > 0} {
      set best [lindex [lsort -integer -index 2 $meeting] 0 0]
    } else {
      set best [lindex [lsort -real -index 1 $choices] 0 0]
    }
    replace_cell $sta_cell $best
    incr resized [expr {$best ne $original}]
  }
  set all [lsort -real [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {sink_arrival $pin}]]
  set median [lindex $all [expr {[llength $all] / 2}]]

  # LATE END
  set high [expr {$median + $goal / 2.0}]
  set low [expr {[lindex $all 0]}]
  dict for {name pins} $groups {
    set cell [$::block findInst $name]
    if {![tree_cell $cell]} continue
    lassign [arrival_range $pins 0.0] first last
    if {$last <= $high} continue
    # A larger cell loads its parent more and so delays its siblings,
    # which may get no later than the latest of them or the window.
    set input [clock_input $cell]
    if {$input eq ""} continue
    set parent [[$input getNet] getFirstDriverInst]
    set guard [expr {[tree_cell $parent] ? [clocked_pins $parent] : {}}]
    set guard_limit [expr {[llength $guard] ? max($high, [lindex [arrival_range $guard 0.0] 1]) : 0.0}]
    lassign [trim_size $cell [sizes_of $cell] $::clock_sink_slew $pins $low $high 0.0 $guard $guard_limit] changed error
    incr resized $changed
    # Up the tree to the tap: the parent mid buffer or gate is sized on
    # all the registers below its own parent, and the first delay cell
    # comes out where none of its registers then starts before the
    # earliest one and its input net stays within the taps' fanout, or is
    # sized otherwise.
    set ancestor $parent
    set sized_parent 0
    while {[tree_cell $ancestor] && ![string match clock_tap* [$ancestor getName]]
        && ![string match clock_branch* [$ancestor getName]] && ![string match *_root* [$ancestor getName]]} {
      set ancestor_pins [clocked_pins $ancestor]
      lassign [arrival_range $ancestor_pins 0.0] ancestor_first ancestor_last
      if {$ancestor_last <= $high} break
      set ancestor_input [clock_input $ancestor]
      if {$ancestor_input eq ""} break
      set above [[$ancestor_input getNet] getFirstDriverInst]
      if {[string match clock_delay* [$ancestor getName]]} {
        set step [expr {[get_property [sta::db_to_sta_pin [$ancestor findITerm X]] arrival_max_rise]
          - [get_property [sta::db_to_sta_pin [$ancestor findITerm A]] arrival_max_rise]}]
        set loads [llength [sink_pins [[$ancestor findITerm X] getNet]]]
        if {$ancestor_first - $step >= $low && [llength [sink_pins [$ancestor_input getNet]]] - 1 + $loads <= $::clock_tap_fanout} {
          remove_delay $ancestor
          incr removed
        } else {
          # Sizes up to the branches' largest are open to it here.
          set sizes [lsort -unique [concat $::clock_delay_sizes $::clock_branch_sizes]]
          lassign [trim_size $ancestor $sizes [delay_slew $ancestor] $ancestor_pins $low $high] changed error
          incr resized $changed
        }
        break
      }
      if {!$sized_parent && ([string match clock_mid* [$ancestor getName]]
          || [lsearch -exact $::clock_gate_cells [[$ancestor getMaster] getName]] >= 0)} {
        set kind [expr {[string match clock_mid* [$ancestor getName]] ? "mid" : "gate"}]
        set guard [expr {[tree_cell $above] ? [clocked_pins $above] : {}}]
        set guard_limit [expr {[llength $guard] ? max($high, [lindex [arrival_range $guard 0.0] 1]) : 0.0}]
        lassign [trim_size $ancestor {*}[level_sizes $kind] $ancestor_pins $low $high 0.0 $guard $guard_limit] changed error
        incr resized $changed
        set sized_parent 1
        # A late one at its largest size with more than one load is split
        # in two by the places of its loads, as the balance does, where
        # its input net has room within the taps' fanout.
        set largest [expr {$kind eq "gate" ? [lindex $::clock_gate_sizes end] : [lindex $::clock_mid_sizes 3]}]
        set ancestor_last [lindex [arrival_range $ancestor_pins 0.0] 1]
        if {$ancestor_last > $high && [[$ancestor getMaster] getName] eq $largest
            && [llength [tree_children $ancestor]] > 1 && [llength [sink_pins [$ancestor_input getNet]]] < $::clock_tap_fanout} {
          split_in_two $ancestor
          incr split
        }
      }
      set ancestor $above
    }
  }

  # EARLY END
  set all [lsort -real [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {sink_arrival $pin}]]
  set high [lindex $all end]
  set low [expr {$high - $goal}]
  set groups [sink_groups $clock]
  dict for {name pins} $groups {
    set cell [$::block findInst $name]
    if {![tree_cell $cell]} continue
    lassign [arrival_range $pins 0.0] first last
    if {$first >= $low} continue
    set before [window_error $pins $low $high 0.0]
    lassign [trim_size $cell [sizes_of $cell] $::clock_sink_slew $pins $low $high] changed error
    incr resized $changed
    if {$error <= $::clock_eco_tolerance} continue
    set input [clock_input $cell]
    if {$input eq ""} continue
    set parent [[$input getNet] getFirstDriverInst]
    if {[tree_cell $parent] && [string match clock_delay* [$parent getName]]
        && [llength [sink_pins [$input getNet]]] == 1} {
      lassign [trim_size $parent $::clock_delay_sizes [delay_slew $parent] [clocked_pins $parent] $low $high] changed error
      incr resized $changed
      if {$error <= $::clock_eco_tolerance} continue
    }
    # A new delay cell stands at the input pin. Its input net keeps the
    # extracted wire up to where the pin was but loses that wire's delay,
    # which is added back from the arrival before the cell went in.
    set pin [sta::db_to_sta_pin $input]
    set arrival_before [get_property $pin arrival_max_rise]
    set delay [insert_buffer -load_pins [list $pin] -buffer_cell [lindex $::clock_delay_sizes 0] \
      -location [pin_location $input] -buffer_name clock_delay -net_name clock_delay]
    set delay [$::block findInst [get_name $delay]]
    set offset [expr {max(0.0, $arrival_before - [get_property [sta::db_to_sta_pin [$delay findITerm A]] arrival_max_rise])}]
    lassign [trim_size $delay $::clock_delay_sizes [delay_slew $delay] [clocked_pins $delay] $low $high $offset] changed after
    if {$after >= $error} {
      remove_delay $delay
      incr removed
    } else {
      incr added
    }
  }
  return [list $resized $added $removed $split]
}

# The drivers of the latest registers, for the log.
proc report_latest {clock count} {
  set ends {}
  dict for {name pins} [sink_groups $clock] {
    lassign [arrival_range $pins 0.0] first last
    set cell [$::block findInst $name]
    set input [clock_input $cell]
    set parent [expr {$input eq "" ? "-" : [[[$input getNet] getFirstDriverInst] getName]}]
    lappend ends [list $last $first $name [[$cell getMaster] getName] [llength $pins] $parent]
  }
  foreach end [lrange [lsort -real -decreasing -index 0 $ends] 0 [expr {$count - 1}]] {
    lassign $end last first name master loads parent
    puts [format "  late end %.3f ns (first %.3f) at %s (%s, %d registers), fed by %s" $last $first $name $master $loads $parent]
  }
}

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc hold_tree {clock flag} {
  set levels [tree_levels_of $clock]
  foreach cell [concat {*}[dict values $levels]] {
    $cell setDoNotTouch $flag
    foreach net [clock_nets_of $cell] {
      $net setDoNotTouch $flag
    }
  }
}

# ROUNDS
set goal $clock_eco_spread
for {set round 1} {$round <= $clock_eco_rounds} {incr round} {
  extract_openrcx $spef_dir
  report_spread $clock "clock ECO round $round, extracted:"
  report_latest $clock 8
  set spread [full_spread $clock]
  set slow 0
  dict for {name pins} [sink_groups $clock] {
    if {[tree_cell [$block findInst $name]] && [worst_slew $pins] > $clock_eco_sink_slew} {
      incr slow
    }
  }
  puts [format "clock ECO round %d: %d drivers over %.2f ns of slew at their registers" $round $slow $clock_eco_sink_slew]
  if {$spread <= $goal + $clock_eco_tolerance && $slow == 0} break

  set pins_before [net_pins]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  hold_tree $clock 0
  global_route -start_incremental
  lassign [trim_round $clock $goal] resized added removed split
  hold_tree $clock 1
  report_spread $clock "clock ECO round $round, estimated:"

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    # Cells that kept their master and place stay where they are; a split
    # cell has moved and is legalized with the new ones.
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $scan_tie_cell -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters $scan_tie_cell -left 0 -right 0
  check_placement -verbose
  global_connect

  set pins_after [net_pins]
  set touched 0
  dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  # A delay cell that was tried and taken out leaves its input net without
  # its wire, with the same pins as before.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      if {[dict exists $pins_before [$net getName]] && [dict get $pins_before [$net getName]] eq [dict get $pins_after [$net getName]]} {
        incr touched
      }
    }
  }
  puts "clock ECO round $round: $resized cells resized, $added delay cells added, $removed taken out, $split split, $touched nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/clock_eco_congestion.rpt
  if {$touched == 0} break
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $droute_end_iteration {*}$route_options \
    -output_drc $report_dir/clock_eco_violations.rpt -verbose 1
  set drc_count [drt::detailed_route_num_drvs]
  if {$drc_count > 0} {
    stage_fail "$drc_count router violations after clock ECO round $round"
  }
}
extract_openrcx $spef_dir
report_spread $clock "clock ECO, extracted:"
set antenna_count [check_antennas -report_file $report_dir/clock_eco_antenna.rpt]
puts "antenna violations: $antenna_count"

save_stage

report_corners "after clock ECO:"
report_design_area
if {$antenna_count > 0} {
  stage_fail "$antenna_count antenna violations left"
}
