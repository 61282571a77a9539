# TREE CELLS AND PINS
# Every load of a clock net is a clock pin: register, clock gate, lockup
# latch, SRAM port or a cell of the tree.
proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [um $x] [um $y]]
}

# A new cell of the tree goes to its place and is moved clear of the
# macros and their halos, towards the nearer edge.
proc clear_of_macros {x y} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[um [$box xMin]] - $::macro_halo - 2.0}]
    set right [expr {[um [$box xMax]] + $::macro_halo + 2.0}]
    set bottom [expr {[um [$box yMin]] - $::macro_halo - 2.0}]
    set top [expr {[um [$box yMax]] + $::macro_halo + 2.0}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc centre_of {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [clear_of_macros [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc pin_points {iterms} {
  return [lmap iterm $iterms {list {*}[pin_location $iterm] $iterm}]
}

proc group_count {points fanout} {
  return [expr {int(ceil(double([llength $points]) / $fanout))}]
}

# The clock nets at a cell of the tree, its input and its output.
proc clock_nets_of {cell} {
  set nets {}
  foreach iterm [$cell getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" && ([$iterm isOutputSignal] || $name in {A CLK})} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_points {insts} {
  set points {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "POWER" && [$iterm getNet] ne "NULL"} {
        if {[lsearch -exact {A CLK} [[$iterm getMTerm] getName]] >= 0} {
          lappend points [list {*}[pin_location $iterm] $iterm]
        }
      }
    }
  }
  return $points
}

proc load_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins {*}[lmap load [sink_pins [$iterm getNet]] {sta::db_to_sta_pin $load}]
    }
  }
  return $pins
}

# SIZING
# A lockup latch opens on the falling edge, which the tree's buffers pass
# sooner than the rising one, and the sign-off's spread takes it by that
# edge, so the balance does too.
proc sink_arrival {pin} {
  if {[string match */GATE_N [get_full_name $pin]]} {
    set clock [lindex [get_property $pin clocks] 0]
    return [expr {[get_property $pin arrival_max_fall] - [get_property $clock period] / 2.0}]
  }
  return [get_property $pin arrival_max_rise]
}

# A leaf is judged by its earliest and latest register, the levels above
# by the mean at their loads.
proc level_error {pins target extremes} {
  if {!$extremes} {
    return [expr {abs([mean_of $pins] - $target)}]
  }
  set arrivals [lsort -real [lmap pin $pins {sink_arrival $pin}]]
  return [expr {max(abs([lindex $arrivals 0] - $target), abs([lindex $arrivals end] - $target))}]
}

proc mean_of {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [sink_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

proc tree_children {inst} {
  set children {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [sink_pins [$iterm getNet]] {
      set child [$load getInst]
      set master [$child getMaster]
      if {![$master isBlock] && (![$master isSequential] || [lsearch -exact $::clock_gate_cells [$master getName]] >= 0)} {
        lappend children $child
      }
    }
  }
  return $children
}

proc clocked_pins {inst} {
  set pins [lmap load [load_pins $inst] {
    set master [[[sta::sta_to_db_pin $load] getInst] getMaster]
    expr {[$master isBlock] || ([$master isSequential] && [lsearch -exact $::clock_gate_cells [$master getName]] < 0) ? $load : [continue]}
  }]
  foreach child [tree_children $inst] {
    lappend pins {*}[clocked_pins $child]
  }
  return $pins
}

# Of the sizes within clock_size_tolerance of the least error, the one of
# least area is taken, since the clock's power follows its cells' size.
proc size_towards {cell candidates slew_limit pins target extremes {tolerance ""}} {
  if {$tolerance eq ""} {
    set tolerance $::clock_size_tolerance
  }
  set sta_cell [sta::db_to_sta_inst $cell]
  set limit_pins [load_pins $cell]
  set original [[$cell getMaster] getName]
  set choices [list [list $original [level_error $pins $target $extremes] [[$cell getMaster] getArea]]]
  foreach candidate $candidates {
    if {$candidate eq $original} continue
    replace_cell $sta_cell $candidate
    if {[worst_slew $limit_pins] <= $slew_limit} {
      lappend choices [list $candidate [level_error $pins $target $extremes] [[$cell getMaster] getArea]]
    }
  }
  set least [lindex [lsort -real -index 1 $choices] 0 1]
  set near [lmap choice $choices {expr {[lindex $choice 1] <= $least + $tolerance ? $choice : [continue]}}]
  set best [lindex [lsort -integer -index 2 $near] 0 0]
  replace_cell $sta_cell $best
  return [expr {$best ne $original}]
}

proc report_spread {clock label} {
  set arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {sink_arrival $pin}]]
  set count [llength $arrivals]
  puts [format "%s %s arrival %.3f to %.3f ns (5%% %.3f, 95%% %.3f), spread %.3f ns" $label $clock \
    [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 20}]] \
    [lindex $arrivals [expr {$count - 1 - $count / 20}]] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  return [expr {[lindex $arrivals [expr {$count - 1 - $count / 100}]] - [lindex $arrivals [expr {$count / 100}]]}]
}

# The sizing runs down the levels of each clock in turn, and the limits
# and sizes of each level come from flow/block.tcl.
proc level_sizes {kind} {
  switch $kind {
    gate { return [list $::clock_gate_sizes $::clock_branch_slew] }
    mid { return [list $::clock_mid_sizes $::clock_branch_slew] }
    leaf { return [list $::clock_leaf_sizes $::clock_sink_slew] }
    default { return [list $::clock_branch_sizes $::clock_branch_slew] }
  }
}

# A cell is split in two by the positions of its loads. The copy shares
# its inputs and stands at the centre of its half.
proc split_in_two {cell} {
  set output [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  lassign [split_points [pin_points [sink_pins [$output getNet]]] 2 1e9] kept moved
  set name "[$cell getName]_split[incr ::split_count]"
  while {[$::block findInst $name] ne "NULL"} {
    set name "[$cell getName]_split[incr ::split_count]"
  }
  set copy [odb::dbInst_create $::block [$cell getMaster] $name]
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$copy findITerm [[$output getMTerm] getName]] connect $net
  foreach point $moved {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  foreach part [list $cell $copy] group [list $kept $moved] {
    lassign [centre_of $group] x y
    $part setLocation [dbu $x] [dbu $y]
    $part setPlacementStatus PLACED
  }
  return $copy
}

# TREE BY LEVEL
# The cells below each clock port, sorted by level from their names and
# masters, for the stages after the tree is built.
proc tree_levels_of {clock} {
  set levels [dict create branch {} tap {} parent {} leaf {} delay {}]
  set pending [list [[$::block findBTerm $clock] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstDriverInst]
    foreach iterm [sink_pins $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[lsearch -exact $::clock_gate_cells $master] >= 0} {
        dict lappend levels parent $inst
      } elseif {[string match clock_mid* $name]} {
        dict lappend levels parent $inst
      } elseif {[string match clock_tap* $name]} {
        dict lappend levels tap $inst
      } elseif {[string match clock_delay* $name]} {
        dict lappend levels delay $inst
      } elseif {[string match clock_branch* $name] && $driver ne "NULL"
          && ![string match *_root* [$driver getName]]} {
        dict lappend levels branch $inst
      }
      if {[string match clock_leaf* $name]} {
        dict lappend levels leaf $inst
      }
      if {[lsearch -exact $::clock_gate_cells $master] < 0 && ![string match clock_* $name]
          && ![string match ${clock}_* $name]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $levels
}

# BALANCE
# A delay cell that leaves its registers late even at its fastest size is
# taken out, and its loads go back on its input net if that net stays within
# the taps' fanout.
proc remove_delay {delay} {
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm X] getNet]
  foreach iterm [sink_pins $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
}

# A delay cell in front of a latch is held to the clock pins' slew limit.
proc delay_slew {delay} {
  return [expr {[llength [tree_children $delay]] == 0 ? $::clock_sink_slew : $::clock_branch_slew}]
}

# Spread of a clock's register and latch arrivals, as sign-off takes it.
proc full_spread {clock} {
  set arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {sink_arrival $pin}]]
  return [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}

# The branches, the taps, the gates and mid buffers, then the leaves are
# brought towards the target, and the lockup latches after them. One whose registers
# arrive early takes a clock delay cell at its input, which leaves the cells and registers below it as they
# were. A late one is sized again, and a late gate or mid buffer at its
# largest size is split in two in the first round, which shortens its wire
# and adds one load to its tap, as long as the tap stays within its fanout. Each round is judged on fresh parasitics
# from the refresh command, so that a delay that was not enough gets another
# cell in front of it. Returns the levels with the new delay cells.
proc balance_clock {clock levels target window rounds refresh {aim 0.0}} {
  set best [full_spread $clock]
  set best_levels $levels
  set best_round 0
  odb::dbDatabase_beginEco $::block
  for {set round 1} {$round <= $rounds} {incr round} {
    set moves {}
    foreach level {branch tap parent leaf latch} {
      eval $refresh
      set kept {}
      foreach delay [dict get $levels delay] {
        size_towards $delay $::clock_delay_sizes [delay_slew $delay] [clocked_pins $delay] $target 0 $::clock_balance_tolerance
        set input [[$delay findITerm A] getNet]
        set loads [llength [sink_pins [[$delay findITerm X] getNet]]]
        if {[mean_of [clocked_pins $delay]] > $target + $window / 2
            && [llength [sink_pins $input]] - 1 + $loads <= $::clock_tap_fanout} {
          remove_delay $delay
        } else {
          lappend kept $delay
        }
      }
      dict set levels delay $kept
      set early [dict create]
      set late {}
      if {$level eq "latch"} {
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
          if {[string match */GATE_N [get_full_name $pin]] && [sink_arrival $pin] < $target - $window / 2} {
            set iterm [sta::sta_to_db_pin $pin]
            dict lappend early "[[$iterm getNet] getName] latch [$iterm getId]" [list {*}[pin_location $iterm] $iterm]
          }
        }
      } else {
        foreach cell [dict get $levels $level] {
          set mean [mean_of [clocked_pins $cell]]
          if {$mean < $target - $window / 2 && [lsearch -exact $::clock_gate_cells [[$cell getMaster] getName]] >= 0} {
            set output [[$cell findITerm GCLK] getNet]
            dict lappend early "[$output getName] gated" {*}[input_points [tree_children $cell]]
          } elseif {$mean < $target - $window / 2} {
            set input [lindex [input_points [list $cell]] 0]
            set step [expr {int(($target - $mean) / $window)}]
            dict lappend early "[[[lindex $input 2] getNet] getName] $step" $input
          } elseif {$mean > $target + $window / 2} {
            lappend late $cell
          }
        }
      }

      # Early cells on one net that need about the same delay and lie close
      # together share a delay cell. An early clock gate takes its delay cell
      # at its output, in front of all its leaves, where the cell switches
      # only while the gate is open.
      set delays {}
      dict for {key points} $early {
        set groups [split_points $points [group_count $points $::clock_delay_fanout] $::clock_delay_span]
        if {[lindex $key end] eq "gated"} {
          set groups [list $points]
        }
        foreach group $groups {
          set pins [lmap point $group {sta::db_to_sta_pin [lindex $point 2]}]
          set delay [insert_buffer -load_pins $pins -buffer_cell [lindex $::clock_delay_sizes 0] \
            -location [centre_of $group] -buffer_name clock_delay -net_name clock_delay]
          set delay [$::block findInst [get_name $delay]]
          dict lappend levels delay $delay
          lappend delays $delay
        }
      }
      foreach cell $late {
        if {$level eq "leaf"} {
          size_towards $cell {*}[level_sizes leaf] [clocked_pins $cell] $target 1 $::clock_balance_tolerance
          continue
        } elseif {$level ne "parent"} {
          size_towards $cell {*}[level_sizes tap] [clocked_pins $cell] $target 0 $::clock_balance_tolerance
          continue
        }
        set kind [expr {[lsearch -exact $::clock_gate_cells [[$cell getMaster] getName]] >= 0 ? "gate" : "mid"}]
        size_towards $cell {*}[level_sizes $kind] [clocked_pins $cell] $target 0 $::clock_balance_tolerance
        foreach leaf [tree_children $cell] {
          if {[lsearch -exact [dict get $levels delay] $leaf] < 0} {
            size_towards $leaf {*}[level_sizes leaf] [clocked_pins $leaf] $target 1 $::clock_balance_tolerance
          }
        }
        set largest [expr {$kind eq "gate" ? [lindex $::clock_gate_sizes end] : [lindex $::clock_branch_sizes end]}]
        set input [[lindex [input_points [list $cell]] 0 2] getNet]
        if {$round == 1 && [[$cell getMaster] getName] eq $largest && [llength [tree_children $cell]] > 1
            && [llength [sink_pins $input]] < $::clock_tap_fanout} {
          dict lappend levels parent [split_in_two $cell]
        }
      }
      eval $refresh
      foreach delay $delays {
        size_towards $delay $::clock_delay_sizes [delay_slew $delay] [clocked_pins $delay] $target 0 $::clock_balance_tolerance
      }
      set count 0
      dict for {key points} $early {
        incr count [llength $points]
      }
      lappend moves [format "%ss %d early on %d delay cells, %d late" $level $count [llength $delays] [llength $late]]
    }
    puts [format "clock balance of %s towards %.3f ns, round %d: %s" $clock $target $round [join $moves {, }]]
    report_spread $clock "balance round $round:"
    set spread [full_spread $clock]
    if {$spread < $best} {
      odb::dbDatabase_endEco $::block
      odb::dbDatabase_beginEco $::block
      set best $spread
      set best_levels $levels
      set best_round $round
    }
    if {$spread <= $aim} break
  }

  # The rounds after the best one are undone.
  if {[full_spread $clock] > $best} {
    odb::dbDatabase_undoEco $::block
    eval $refresh
    set levels $best_levels
  } else {
    odb::dbDatabase_endEco $::block
  }
  puts [format "clock balance of %s kept round %d, spread %.3f ns" $clock $best_round [full_spread $clock]]
  return $levels
}

# ROOT CHAIN
# The AXI clock's tree is far smaller than the core clock's, and the two are
# timed together with 12.5 ns between them. Clock buffers at the AXI root
# bring its mean arrival to within clock_balance_step of the core clock's
# at the slow corner, and a chain buffer comes out again where the core
# clock has since moved less than the chain. The chain is held like the trees.
proc mean_arrival {clock} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [sink_arrival $pin]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc align_root_chain {core_clock port refresh} {
  set root [[$::block findBTerm $port] getNet]
  for {set stage 0} {$stage < $::clock_balance_stages} {incr stage} {
    set lag [expr {[mean_arrival $core_clock] - [mean_arrival $port]}]
    puts [format "clock balance: %s %.3f ns ahead of %s" $port $lag $core_clock]
    set first [lmap iterm [sink_pins $root] {
      expr {[string match ${port}_delay* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}
    }]
    if {$lag >= $::clock_balance_step} {
      $root setDoNotTouch 0
      set buffer [insert_buffer -net [$root getName] -buffer_cell $::clock_balance_buffer \
        -buffer_name ${port}_delay -net_name ${port}_delay]
      set buffer [$::block findInst [get_name $buffer]]
      $buffer setDoNotTouch 1
      [[$buffer findITerm X] getNet] setDoNotTouch 1
      $root setDoNotTouch 1
    } elseif {$lag <= -$::clock_balance_step && [llength $first] == 1} {
      set buffer [lindex $first 0]
      $buffer setDoNotTouch 0
      [[$buffer findITerm X] getNet] setDoNotTouch 0
      $root setDoNotTouch 0
      remove_delay $buffer
      $root setDoNotTouch 1
    } else {
      break
    }
    eval $refresh
  }
}
