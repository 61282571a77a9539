source [file join [file dirname [info script]] common.tcl]

# Options that only the router's own build takes come from its hook file.
set clock_tree_options {}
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
# Every load of a clock port is a clock pin: register, clock gate, lockup
# latch or SRAM port. They are sorted here by kind and floorplan region.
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

set gates {}
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  sink_map $net
  foreach iterm [sink_pins $net] {
    if {[sink_kind $iterm] eq "gate"} {
      lappend gates [[$iterm getInst] getName]
    }
  }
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

# CLOCK GATES
# Synthesis gives each gate the smallest size, and placement leaves it by
# its enable logic, however far its registers lie. Each gate takes the
# strongest size and moves to the centre of its registers, so that its
# branch is no slower than a buffer's and the builder need not hold the
# free branches back to meet it.
foreach gate $gates {
  set inst [$block findInst $gate]
  $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  set location [clear_of_macros {*}[sink_centre [[$inst findITerm GCLK] getNet]]]
  $inst setLocation [dbu [lindex $location 0]] [dbu [lindex $location 1]]
  $inst setPlacementStatus PLACED
}
detailed_placement

# CLOCK TREE
# The builder makes every level below the port and balances the gated
# branches against the free ones.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_buffer $clock_tree_buffer -apply_ndr $clock_ndr {*}$clock_tree_options

# A clock with only a few registers can be left without a tree. Its port
# then drives register pins directly, which sign-off refuses.
foreach clock_port $clock_ports {
  set net [[$block findBTerm $clock_port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr direct
    }
  }
  if {$direct > 0} {
    puts "$clock_port drives $direct registers directly, buffering it"
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
  }
}

# TIMING AFTER THE TREE
# With the tree in place the SDC's port budgets count from the mean clock
# arrival at the registers, so it is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
estimate_parasitics -placement

# CLOCK BALANCE
# The AXI clock's tree is far smaller than the core clock's, and the two are
# timed together with 12.5 ns between them. Clock buffers at the AXI root
# bring its mean arrival up to the core clock's at the slow corner.
proc mean_arrival {clock} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

set core_clock [lindex $clock_ports 0]
foreach port [lrange $clock_ports 1 end] {
  set root [[$block findBTerm $port] getNet]
  for {set stage 0} {$stage < $clock_balance_stages} {incr stage} {
    set lag [expr {[mean_arrival $core_clock] - [mean_arrival $port]}]
    puts [format "clock balance: %s %.3f ns ahead of %s" $port $lag $core_clock]
    if {$lag < $clock_balance_step} break
    insert_buffer -net [$root getName] -buffer_cell $clock_balance_buffer \
      -buffer_name ${port}_delay -net_name ${port}_delay
    estimate_parasitics -placement
  }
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
  set arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {get_property $pin arrival_max_rise}]]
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
