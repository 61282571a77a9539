source [file join [file dirname [info script]] common.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN PORT BUFFERS
# The chains are stitched now, so the scan ports get their buffers. The
# other ports were buffered before global placement and are held.
set held_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [regexp {^scan_(in|out)\[} [$bterm getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
set buffers_before [llength [$block getInsts]]
buffer_ports -inputs -outputs
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[regexp {^scan_(in|out)\[} [$bterm getName]] && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}
puts "scan port buffers: [expr {[llength [$block getInsts]] - $buffers_before}]"

# RESET TREES
# Each synchronised reset leaves the bypass mux behind its synchroniser for
# the asynchronous clears of its domain. Repair before this stage strings
# its buffers along the loads, so they are taken out, and the clears get a
# tree: leaf buffers over nearby clears, then levels of buffers over a few
# nearby groups, each level twice as wide, up to one root buffer. Each
# buffer stands at the mean position of its group, and the tree is held
# against later repairs.
proc load_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list [um $x] [um $y] $iterm]
  }
  return $points
}

proc chain_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_buffers [$output getNet]]
        }
      }
    }
  }
  return $found
}

set reset_cells {}
set reset_tree_nets {}
set reset_nets {}
foreach net [$block getNets] {
  if {[string match $reset_net_pattern [$net getName]]} {
    lappend reset_nets [$net getName]
  }
}
if {[llength $reset_nets] == 0} {
  stage_fail "no net matches $reset_net_pattern"
}
foreach name $reset_nets {
  set net [$block findNet $name]
  set buffers [chain_buffers $net]
  if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap inst $buffers {sta::db_to_sta_inst $inst}]
  }
  set clears [llength [load_points $net]]
  set level 0
  set fanout $reset_leaf_fanout
  set span $reset_leaf_span
  while {[llength [load_points $net]] > 1} {
    set points [load_points $net]
    set groups [expr {int(ceil(double([llength $points]) / $fanout))}]
    foreach group [split_points $points $groups $span] {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set buffer [insert_buffer -load_pins [lmap point $group {sta::db_to_sta_pin [lindex $point 2]}] \
        -buffer_cell [expr {$level == 0 ? $reset_leaf_buffer : $reset_buffer}] -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
        -buffer_name reset_tree -net_name reset_tree]
      lappend reset_cells [get_name $buffer]
    }
    incr level
    set fanout $reset_fanout
    set span [expr {$span * 2}]
  }
  puts "reset tree [$net getName]: $clears loads, [llength $buffers] buffers removed, $level levels"

  # The mux is a small cell far from the tree's root, so a strong buffer
  # beside it drives that wire, and repair cannot string buffers along it.
  set mux [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  lassign [$mux getLocation] mux_x mux_y
  set driver [insert_buffer -net [$net getName] -buffer_cell $reset_buffer -location [list [um $mux_x] [um $mux_y]] \
    -buffer_name reset_root_driver -net_name reset_root_wire]
  lappend reset_cells [get_name $driver]
}
foreach name $reset_cells {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "reset tree buffers: [llength $reset_cells]"

# REPAIR AND LEGALIZE
# conb_1 beside some cells breaks npc.2, so it keeps a site clear each side.
set_placement_padding -masters $scan_tie_cell -left 1 -right 1
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin_place
detailed_placement
improve_placement -random_seed $placement_seed

# Timing repair and annealing leave some slews over the limit, so the
# design rules are repaired once more on the final places.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# CHECKS
set failures {}

# An endpoint bounded only by set_max_delay (the reset inputs) counts as
# constrained; any other endpoint that check_setup lists fails the stage.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
set listed 0
set unconstrained 0
foreach line [split $setup_log "\n"] {
  set name [string trim $line]
  if {$name eq "" || ![string match "  *" $line]} continue
  incr listed
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint ne "" && [llength [find_timing_paths -to $endpoint -path_delay max]] > 0} {
    puts "Endpoint $name is bounded by a path delay only"
    continue
  }
  puts "Unconstrained endpoint: $name"
  incr unconstrained
}
if {$unconstrained > 0 || ($listed == 0 && [regexp -nocase {unconstrained} $setup_log])} {
  lappend failures "$unconstrained unconstrained endpoints"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins unconnected"
}
foreach net_name [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "power grid $net_name: $message"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# REPORTS
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/place_setup_ends.rpt
report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} > $report_dir/place_setup_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
set scan_enable_net [[$block findBTerm scan_en] getNet]
puts "scan_en port drives [llength [$scan_enable_net getITerms]] pins after repair"

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  stage_fail "placement checks failed"
}

save_stage
write_def [env_or DEF_OUT [file rootname $::env(DB_OUT)].def]
# Taps carry no logic, so the netlist for equivalence leaves them out.
write_verilog -remove_cells $tap_cells [env_or NETLIST_OUT [file rootname $::env(DB_OUT)].v]

# CONGESTION ESTIMATE
# A trial global route after the database is saved gives the overflow by
# layer; its routes are not kept.
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
