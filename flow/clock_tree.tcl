source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_common.tcl

# Options that only the router's own build takes come from its hook file.
set hold_repair_options {}
if {[env_or PNR_HOOKS ""] ne ""} {
  source $::env(PNR_HOOKS)
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# CORNERS
source $flow_dir/corners.tcl
free_scan_enable

# conb_1 beside some cells breaks npc.2, so it keeps a site clear each side.
set_placement_padding -masters $scan_tie_cell -left 1 -right 1

# CLOCK SINKS
# The clock pins are sorted by kind and floorplan region.
proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[lsearch -exact $::clock_gate_cells [$master getName]] >= 0} {
    return gate
  }
  return register
}

# Regions from the macro rows: below row A, beside the macros of a row,
# between the rows (the spine) and above row B.
set macro_tops {}
set macro_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_bottoms [um [[$inst getBBox] yMin]]
    lappend macro_tops [um [[$inst getBBox] yMax]]
  }
}
set macro_bottoms [lsort -real $macro_bottoms]
set macro_tops [lsort -real $macro_tops]
set row_a_bottom [lindex $macro_bottoms 0]
set row_b_top [lindex $macro_tops end]
set row_a_top [lindex $macro_tops 0]
set row_b_bottom [lindex $macro_bottoms end]
foreach top $macro_tops {
  if {$top < $row_b_bottom} {
    set row_a_top [expr {max($row_a_top, $top)}]
  }
}

proc sink_region {y} {
  if {$y < $::row_a_bottom} { return band_b }
  if {$y <= $::row_a_top} { return row_a }
  if {$y < $::row_b_bottom} { return spine }
  if {$y <= $::row_b_top} { return row_b }
  return band_d
}

proc sink_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set pins [sink_pins $net]
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# The map counts each clock's sinks, and the registers behind its gates,
# by kind and region.
proc sink_map {net} {
  set counts [dict create]
  set fanouts {}
  foreach iterm [sink_pins $net] {
    set kind [sink_kind $iterm]
    dict incr counts "$kind [sink_region [lindex [pin_location $iterm] 1]]"
    if {$kind eq "gate"} {
      set gated [sink_pins [[[$iterm getInst] findITerm GCLK] getNet]]
      lappend fanouts [llength $gated]
      foreach register $gated {
        dict incr counts "gated [sink_region [lindex [pin_location $register] 1]]"
      }
    }
  }
  puts "clock sinks of [$net getName], with the registers behind its gates:"
  foreach key [lsort [dict keys $counts]] {
    puts [format "  %-10s %-7s %6d" {*}$key [dict get $counts $key]]
  }
  if {[llength $fanouts] > 0} {
    set fanouts [lsort -integer $fanouts]
    puts "  [llength $fanouts] gates, [lindex $fanouts 0] to [lindex $fanouts end] registers each"
  }
  lassign [sink_centre $net] x y
  puts [format "  centre of the sinks %.0f %.0f um" $x $y]
}

foreach port $clock_ports {
  sink_map [[$block findBTerm $port] getNet]
}




# One buffer over each group of points, all loads of one net, at the
# group's centre. A point may carry more than one pin. Returns the new
# instances.
proc buffer_groups {groups cell name} {
  set buffers {}
  foreach group $groups {
    set pins [concat {*}[lmap point $group {lmap iterm [lindex $point 2] {sta::db_to_sta_pin $iterm}}]]
    set buffer [insert_buffer -load_pins $pins \
      -buffer_cell $cell -location [centre_of $group] -buffer_name $name -net_name $name]
    lappend buffers [$::block findInst [get_name $buffer]]
  }
  return $buffers
}


# TREES
# Every register of a clock is the same number of cells from its pin:
# root, trunk, branch levels, tap, gate or mid buffer, leaf. The gates are
# copied by their registers' positions, so that a gate's load is no larger
# than a mid buffer's, and the free leaves hang on mid buffers at the
# gates' level. Each clock's cells are kept by level for the sizing below.
set tree_levels [dict create]

# Below the branch levels the loads are cut into taps by count and span,
# as the leaves are, so that no tap drives a long wire. A branch buffer
# stands at the centre of the buffers below it.
proc build_branch {clock points level} {
  set branching [dict get $::clock_branching $clock]
  if {$level == [llength $branching]} {
    set children [buffer_groups [split_points $points [group_count $points $::clock_tap_fanout] $::clock_tap_span] \
      $::clock_branch_cell clock_tap]
    dict lappend ::tree_levels "$clock tap" {*}$children
    if {[llength $children] == 1} {
      return [lindex $children 0]
    }
  } else {
    set children {}
    foreach part [split_points $points [lindex $branching $level] 1e9] {
      lappend children [build_branch $clock $part [expr {$level + 1}]]
    }
  }
  set child_points {}
  foreach child $children {
    lassign [$child getLocation] x y
    lappend child_points [list [um $x] [um $y] [$child findITerm A]]
  }
  set branch [lindex [buffer_groups [list $child_points] $::clock_branch_cell clock_branch] 0]
  dict lappend ::tree_levels "$clock branch [expr {$level + 1}]" $branch
  return $branch
}

foreach clock $clock_ports {
  set net [[$block findBTerm $clock] getNet]
  set clock_gates {}
  set free_sinks {}
  foreach iterm [sink_pins $net] {
    if {[sink_kind $iterm] eq "gate"} {
      lappend clock_gates [$iterm getInst]
    } else {
      lappend free_sinks $iterm
    }
  }

  # LEAVES
  # The two stages of a synchronizer share a leaf, since nothing may be
  # inserted between them to mend hold against their clocks' skew.
  set free_points {}
  set second_stages [dict create]
  foreach iterm $free_sinks {
    set name [[$iterm getInst] getName]
    if {[string match $synchronizer_second_stage $name]} {
      dict set second_stages $name $iterm
    }
  }
  set paired {}
  foreach iterm $free_sinks {
    set name [[$iterm getInst] getName]
    set second [string map {stage1 stage2} $name]
    if {[string match $synchronizer_first_stage $name] && [dict exists $second_stages $second]} {
      set partner [dict get $second_stages $second]
      lappend free_points [list {*}[pin_location $partner] [list $partner $iterm]]
      lappend paired $partner
    }
  }
  foreach iterm $free_sinks {
    set name [[$iterm getInst] getName]
    if {$iterm in $paired || ([string match $synchronizer_first_stage $name]
        && [dict exists $second_stages [string map {stage1 stage2} $name]])} continue
    lappend free_points [list {*}[pin_location $iterm] $iterm]
  }
  set free_groups {}
  foreach group [split_points $free_points [group_count $free_sinks $clock_leaf_fanout] $clock_leaf_span 1] {
    set loads [llength [concat {*}[lmap point $group {lindex $point 2}]]]
    if {$loads > $clock_leaf_fanout} {
      lappend free_groups {*}[split_points $group 2 1e9 1]
    } else {
      lappend free_groups $group
    }
  }
  set free_leaves [buffer_groups $free_groups $clock_leaf_cell clock_leaf]
  dict lappend tree_levels "$clock leaf" {*}$free_leaves
  set gate_leaves [dict create]
  foreach gate $clock_gates {
    set registers [sink_pins [[$gate findITerm GCLK] getNet]]
    set leaves [buffer_groups [split_points [pin_points $registers] \
      [group_count $registers $clock_leaf_fanout] $clock_leaf_span] $clock_leaf_cell clock_leaf]
    dict set gate_leaves [$gate getName] $leaves
    dict lappend tree_levels "$clock leaf" {*}$leaves
  }

  # GATE COPIES
  # A copy shares the gate's clock, enable and test enable nets and takes a
  # group of the gate's leaves. Every gate takes the strongest size and
  # stands at the centre of its group.
  set copies 0
  foreach gate $clock_gates {
    set points [input_points [dict get $gate_leaves [$gate getName]]]
    set groups [split_points $points [group_count $points $clock_gate_fanout] $clock_gate_span]
    $gate swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set cell $gate
      } else {
        set name "[$gate getName]_copy$index"
        set cell [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
          [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set gated_net [odb::dbNet_create $block ${name}_gclk]
        $gated_net setSigType CLOCK
        [$cell findITerm GCLK] connect $gated_net
        foreach point $group {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $gated_net
        }
        incr copies
      }
      lassign [centre_of $group] x y
      $cell setLocation [dbu $x] [dbu $y]
      $cell setPlacementStatus PLACED
      dict lappend tree_levels "$clock gate" $cell
      incr index
    }
  }

  # MID BUFFERS
  set free_points [input_points $free_leaves]
  set mids [buffer_groups [split_points $free_points [group_count $free_points $clock_mid_fanout] \
    $clock_mid_span] $clock_mid_cell clock_mid]
  dict lappend tree_levels "$clock mid" {*}$mids

  # BRANCHES AND ROOT
  # The root stands at the pin and drives the trunk to the centre of the
  # sinks.
  set trunk [build_branch $clock [input_points [concat [dict get $tree_levels "$clock gate"] $mids]] 0]
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set root [insert_buffer -net [$net getName] -buffer_cell $clock_root_cell \
    -location [list [um [$pin_box xMax]] [um [$pin_box yMin]]] -buffer_name ${clock}_root -net_name ${clock}_trunk]
  dict set tree_levels "$clock root" [$block findInst [get_name $root]]
  puts [format "clock tree of %s: %d leaves, %d gates with %d copies, %d mid buffers, %d taps, trunk at %s um" \
    $clock [llength [dict get $tree_levels "$clock leaf"]] [llength $clock_gates] $copies [llength $mids] \
    [llength [dict get $tree_levels "$clock tap"]] [lmap value [$trunk getLocation] {format %.0f [um $value]}]]
}
detailed_placement


# SIZING
# With the placement's wire estimate at the slow corner, the levels are
# sized from the top down, so that each level evens out what the levels
# above it left, within the slew limits.
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
estimate_parasitics -placement





# The branch levels and the taps are sized towards one arrival for the
# whole clock, a late quantile of its registers' arrivals before sizing,
# each cell by the mean of the registers below it.
proc size_level {cells candidates slew_limit target} {
  set changed 0
  foreach cell $cells {
    incr changed [size_towards $cell $candidates $slew_limit [clocked_pins $cell] $target 0]
  }
  return "$changed of [llength $cells]"
}


# Below each tap the gates, mid buffers and leaves are sized towards the
# clock's target. Leaves are sized before and after their gate or mid
# buffer, whose delay follows their input load.
proc size_below_tap {tap target} {
  set changed 0
  foreach parent [tree_children $tap] {
    set kind [expr {[lsearch -exact $::clock_gate_cells [[$parent getMaster] getName]] >= 0 ? "gate" : "mid"}]
    set leaves [tree_children $parent]
    foreach step {leaves parent leaves} {
      if {$step eq "parent"} {
        incr changed [size_towards $parent {*}[level_sizes $kind] [clocked_pins $parent] $target 0]
        continue
      }
      foreach leaf $leaves {
        incr changed [size_towards $leaf {*}[level_sizes leaf] [clocked_pins $leaf] $target 1]
      }
    }
  }
  return $changed
}



foreach clock $clock_ports {
  set levels {}
  set depth [llength [dict get $clock_branching $clock]]
  for {set level 2} {$level <= $depth + 1} {incr level} {
    lappend levels "$clock branch $level"
  }
  lappend levels "$clock tap" "$clock gate" "$clock mid" "$clock leaf"
  # SPLITS
  # A leaf whose registers, or a gate or mid buffer whose leaves, see too
  # slow an edge at the first size, the largest, is split in two by
  # position before sizing. The copy shares the cell's inputs. A leaf's
  # limit is clock_leaf_split_slew, below the sizing's clock_sink_slew,
  # since the estimate reads the routed edge at the registers fast.
  set splits 0
  set pending [concat [dict get $tree_levels "$clock leaf"] [dict get $tree_levels "$clock gate"] \
    [dict get $tree_levels "$clock mid"]]
  while {[llength $pending] > 0} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set kind [expr {[lsearch -exact [dict get $tree_levels "$clock leaf"] $cell] >= 0 ? "leaf" : \
      ([lsearch -exact [dict get $tree_levels "$clock gate"] $cell] >= 0 ? "gate" : "mid")}]
    set limit [expr {$kind eq "leaf" ? $clock_leaf_split_slew : $clock_split_slew}]
    set loads [load_pins $cell]
    if {[llength $loads] < 2 || [worst_slew $loads] <= $limit} continue
    set copy [split_in_two $cell]
    dict lappend tree_levels "$clock $kind" $copy
    lappend pending $cell $copy
    incr splits
  }
  # A tap that the splits left with more loads than the fanout limit is
  # split too. So is a tap or branch buffer whose loads see a slower edge
  # than a sized cell may give: it is at the largest size already, and no
  # cell below it makes up the delay of that edge. The taps go first and
  # then the branch levels from the lowest up, since each split adds a
  # load to the level above.
  set split_levels [list tap]
  for {set level [expr {[llength [dict get $clock_branching $clock]] + 1}]} {$level >= 1} {incr level -1} {
    lappend split_levels "branch $level"
  }
  foreach level $split_levels {
    if {![dict exists $tree_levels "$clock $level"]} continue
    set pending [dict get $tree_levels "$clock $level"]
    while {[llength $pending] > 0} {
      set cell [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set loads [sink_pins [[$cell findITerm X] getNet]]
      if {[llength $loads] < 2} continue
      estimate_parasitics -placement
      if {($level ne "tap" || [llength $loads] <= $clock_tap_fanout)
          && [worst_slew [lmap load $loads {sta::db_to_sta_pin $load}]] <= $clock_branch_slew} continue
      puts [format "clock split of %s (%s): %d loads, worst slew %.3f ns" [$cell getName] $level [llength $loads] \
        [worst_slew [lmap load $loads {sta::db_to_sta_pin $load}]]]
      set copy [split_in_two $cell]
      dict lappend tree_levels "$clock $level" $copy
      lappend pending $cell $copy
      incr splits
    }
  }
  puts "clock splits of $clock: $splits"

  set cells [concat {*}[lmap level $levels {expr {[dict exists $tree_levels $level] ? [dict get $tree_levels $level] : [continue]}}]]
  set best_spread [report_spread $clock "before sizing:"]
  set arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {sink_arrival $pin}]]
  set target [lindex $arrivals [expr {int($clock_sizing_quantile * ([llength $arrivals] - 1))}]]
  set best_sizes [lmap cell $cells {[$cell getMaster] getName}]
  for {set round 1} {$round <= $clock_sizing_rounds} {incr round} {
    set moves {}
    foreach level $levels {
      if {![dict exists $tree_levels $level] || [lindex $level 1] in {gate mid leaf}} continue
      lappend moves "[lrange $level 1 end] [size_level [dict get $tree_levels $level] {*}[level_sizes [lindex $level 1]] $target]"
    }
    set changed 0
    foreach tap [dict get $tree_levels "$clock tap"] {
      incr changed [size_below_tap $tap $target]
    }
    lappend moves "below the taps $changed"
    puts [format "clock sizing of %s towards %.3f ns, round %d: %s" $clock $target $round [join $moves {, }]]
    set spread [report_spread $clock "sizing round $round:"]
    if {$spread < $best_spread} {
      set best_spread $spread
      set best_sizes [lmap cell $cells {[$cell getMaster] getName}]
    }
  }

  # A later round can undo an earlier one, so the sizes of the round with
  # the least spread between the first and last percentile are kept.
  foreach cell $cells size $best_sizes {
    replace_cell [sta::db_to_sta_inst $cell] $size
  }
  report_spread $clock "sized:"

  # BALANCE
  set arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {sink_arrival $pin}]]
  set target [lindex $arrivals [expr {int($clock_delay_quantile * ([llength $arrivals] - 1))}]]
  set levels [dict create branch [expr {[dict exists $tree_levels "$clock branch 2"] ? [dict get $tree_levels "$clock branch 2"] : {}}] \
    tap [dict get $tree_levels "$clock tap"] parent [concat [dict get $tree_levels "$clock gate"] [dict get $tree_levels "$clock mid"]] \
    leaf [dict get $tree_levels "$clock leaf"] delay {}]
  set levels [balance_clock $clock $levels $target $clock_delay_window $clock_delay_rounds {estimate_parasitics -placement}]
  dict set tree_levels "$clock delay" [dict get $levels delay]

  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set slow [lmap pin $pins {expr {[get_property $pin slew_max_rise] > $clock_sink_slew ? $pin : [continue]}}]
  puts [format "clock slew of %s: worst %.3f ns at the sinks, %d over %.2f ns" $clock [worst_slew $pins] \
    [llength $slow] $clock_sink_slew]
}

# The trees' cells and nets are held, so that later repairs cannot add
# levels to some branches.
foreach cell [concat {*}[dict values $tree_levels]] {
  $cell setDoNotTouch 1
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# TIMING AFTER THE TREE
# With the tree in place the SDC's port budgets count from the mean clock
# arrival at the registers, so it is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
estimate_parasitics -placement

# AXI ROOT CHAIN
set core_clock [lindex $clock_ports 0]
foreach port [lrange $clock_ports 1 end] {
  align_root_chain $core_clock $port {estimate_parasitics -placement}
}
detailed_placement
estimate_parasitics -placement
report_corners "tree built:"
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
report_clock_skew -setup
report_clock_skew -hold

# REPAIR AND LEGALIZE
repair_timing -setup -setup_margin $setup_margin_cts
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect

# SCAN ENABLE
# scan_en reaches every flop and clock gate, so its buffer tree is walked
# and each of its nets held to the fanout limit.
proc enable_tree {net depth} {
  set loads 0
  set widest 0
  set deepest $depth
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__buf_* $master] || [string match *__inv_* $master] || [string match *__clkbuf_* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [enable_tree [$output getNet] [expr {$depth + 1}]] sub_loads sub_widest sub_depth
          incr loads $sub_loads
          set widest [expr {max($widest, $sub_widest)}]
          set deepest [expr {max($deepest, $sub_depth)}]
        }
      }
    } else {
      incr loads
    }
  }
  set fanout [expr {[llength [$net getITerms]] - 1 + ([llength [$net getBTerms]] > 0)}]
  return [list $loads [expr {max($widest, $fanout)}] $deepest]
}
lassign [enable_tree [[$block findBTerm scan_en] getNet] 0] enable_loads enable_widest enable_depth
puts "scan_en tree: $enable_loads loads, $enable_depth levels, widest net $enable_widest"

# REPORTS
# The spread of clock arrivals at the slow corner is held against the
# block's skew target. It counts every pair, joined by a path or not.
report_corners "tree repaired:"
report_clock_skew -setup
report_clock_skew -hold
foreach clock $clock_ports {
  set arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {sink_arrival $pin}]]
  set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  puts [format "clock arrival %s: %.3f to %.3f ns, spread %.3f ns against a target of %.3f ns%s" $clock \
    [lindex $arrivals 0] [lindex $arrivals end] $spread $clock_max_skew [expr {$spread > $clock_max_skew ? ", over" : ""}]]
}
report_timing_files cts
report_design_area

if {$enable_widest > $enable_fanout_limit} {
  stage_fail "a net of the scan_en tree drives $enable_widest pins"
}

save_stage
