set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

# Options that only the router's own build takes come from its hook file.
set route_options {}
set hold_repair_options {}
if {[env_or PNR_HOOKS ""] ne ""} {
  source $::env(PNR_HOOKS)
}
set_thread_count [env_or ECO_THREADS $thread_count]
set out_dir [file dirname $::env(DB_OUT)]
set db [ord::get_db]

set_routing_layers -signal $signal_layers -clock $clock_layers

# CORNERS
source $flow_dir/corners.tcl
estimate_parasitics -placement
read_sdc $sdc_file
free_scan_enable

source $flow_dir/eco_common.tcl

# RELEASE TIMING
extract_corners $out_dir/spef_release
report_corners "release:"
write_slacks $out_dir/release_slacks.txt

# CONE DESCRIPTION
source $::env(ECO_CONES)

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

# A dont_touch net or cell refuses a new connection, so the flag is lifted
# for the edit and set again.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set held_net [$net isDoNotTouch]
  set held_inst [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
}

proc destroy_cell {inst} {
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach net $held {
    $net setDoNotTouch 1
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    stage_fail "no net $name in the layout"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stage_fail "no cell $name in the layout"
  }
  return $inst
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    stage_fail "no master $name"
  }
  return $master
}

# RELEASE STATE
# Fill is taken out first, since the new and resized cells need its sites.
remove_fillers
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# NETS OF THE NEW CONES
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    stage_fail "new net $name already exists"
  }
  odb::dbNet_create $block $name
}
foreach name $eco_existing_nets {
  find_net $name
}

# COPIED GATES
set placed_cells {}
foreach cell $eco_cells {
  lassign $cell name master pins
  if {[$block findInst $name] ne "NULL"} {
    stage_fail "new cell $name already exists"
  }
  set inst [odb::dbInst_create $block [find_master $master] $name]
  foreach {pin net_name} $pins {
    attach [$inst findITerm $pin] [find_net $net_name]
  }
  lappend placed_cells $inst
}

# REGISTERS
# A register whose cell changes is created anew with the scan twin of the
# patched cell, at the drive strength the layout gave it. It keeps its name,
# its chain (SCD, SCE), its clock leaf and its output net.
set replaced {}
set renamed [dict create]
set new_flops {}
foreach change $eco_changes {
  lassign $change kind old_name name master pins
  switch $kind {
    replace {
      set old [find_inst $old_name]
      set old_master [[$old getMaster] getName]
      set kept [dict create]
      foreach iterm [$old getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK SCD SCE Q Q_N} && [$iterm getNet] ne "NULL"} {
          dict set kept $pin [$iterm getNet]
        }
      }
      set scan [dict exists $kept SCD]
      set family [expr {$scan && [dict exists $scan_twins $master] ? [dict get $scan_twins $master] : $master}]
      regexp {_(\d+)$} $old_master -> drive
      set sized [regsub {_\d+$} $family "_$drive"]
      set new_master [expr {[$db findMaster $sized] ne "NULL" ? $sized : $family}]
      lassign [$old getLocation] x y
      set orient [$old getOrient]
      destroy_cell $old
      set inst [odb::dbInst_create $block [find_master $new_master] $old_name]
      dict set renamed $name $old_name
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict for {pin net} $kept {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          stage_fail "$new_master has no pin $pin for $name"
        }
        attach $iterm $net
      }
      lappend replaced [list $old_name $old_master $new_master]
      lappend placed_cells $inst
    }
    new {
      set inst [odb::dbInst_create $block [find_master $master] $name]
      foreach {pin net_name} $pins {
        attach [$inst findITerm $pin] [find_net $net_name]
      }
      lappend new_flops $inst
      lappend placed_cells $inst
    }
  }
}

# ENDPOINTS
# Output ports keep their port buffer, whose input takes the new cone.
foreach endpoint $eco_endpoint_pins {
  lassign $endpoint inst_name pin net_name
  if {[dict exists $renamed $inst_name]} {
    set inst_name [dict get $renamed $inst_name]
  }
  set net [find_net $net_name]
  if {$inst_name eq "port"} {
    set port_net [[$block findBTerm $pin] getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [llength [$driver getITerms]] > 4} {
      stage_fail "port $pin has no buffer to take its new cone"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        attach $iterm $net
      }
    }
    continue
  }
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_fail "$inst_name has no pin $pin"
  }
  attach $iterm $net
}

# REMOVED REGISTERS
# A register that the patch removes leaves its scan chain: whatever its
# output fed in the chain (the next SCD, a lockup latch, scan_out, or a hold
# buffer in front of one of them) takes its scan input instead.
proc scan_load {iterm} {
  set pin [[$iterm getMTerm] getName]
  set load [$iterm getInst]
  if {$pin eq "SCD" || ($pin eq "D" && [[$load getMaster] getName] eq $::scan_lockup_cell)} {
    return 1
  }
  set inputs 0
  set output NULL
  foreach other [$load getITerms] {
    if {[[$other getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$other isInputSignal]} {
      incr inputs
    } elseif {[$other isOutputSignal]} {
      set output [$other getNet]
    }
  }
  if {$inputs != 1 || $output eq "NULL" || [$load isDoNotTouch]} {
    return 0
  }
  foreach bterm [$output getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach next [$output getITerms] {
    if {[$next isInputSignal] && [scan_load $next]} {
      return 1
    }
  }
  return 0
}

set removed_registers {}
foreach change $eco_changes {
  lassign $change kind old_name
  if {$kind ne "remove"} continue
  set inst [find_inst $old_name]
  set scan_in_pin [$inst findITerm SCD]
  set scan_net [expr {$scan_in_pin eq "NULL" ? "NULL" : [$scan_in_pin getNet]}]
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net ne "NULL"} {
    foreach iterm [$q_net getITerms] {
      if {[$iterm isInputSignal] && [scan_load $iterm]} {
        if {$scan_net eq "NULL"} {
          stage_fail "$old_name feeds a scan chain but has no scan input"
        }
        attach $iterm $scan_net
      }
    }
    foreach bterm [$q_net getBTerms] {
      if {$scan_net eq "NULL" || ![string match scan_out* [$bterm getName]]} {
        stage_fail "$old_name drives port [$bterm getName]"
      }
      $bterm disconnect
      $bterm connect $scan_net
    }
  }
  lappend removed_registers [list $old_name [[$inst getMaster] getName]]
  destroy_cell $inst
  if {$q_net ne "NULL" && [llength [$q_net getITerms]] == 0 && [llength [$q_net getBTerms]] == 0} {
    odb::dbNet_destroy $q_net
  }
}

# DEAD GATES
# Cells that drive nothing any more are removed, again and again until none
# is left, also a clock leaf buffer whose sinks were all removed. Registers,
# macros, clock gates, taps, ties, port buffers and diodes stay. Diodes on a
# removed net go with it.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getMaster] ni $::antenna_masters} {
      incr count
    }
  }
  return $count
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [$master getName] in $::tie_cells} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK GATE GATE_N}} {
      return 0
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        return 0
      }
      continue
    }
    incr outputs
    if {[$net isDoNotTouch] || [loads $net] > 0} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set antenna_masters {}
foreach name $antenna_cells {
  lappend antenna_masters [$db findMaster $name]
}
set removed {}
set candidates [$block getInsts]
while {[llength $candidates]} {
  set next {}
  foreach inst $candidates {
    if {[catch {$inst getName}] || ![removable $inst]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    destroy_cell $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
      }
      if {[loads $net] > 0} continue
      set driven 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driven 1
          lappend next [$iterm getInst]
        }
      }
      if {$driven} continue
      foreach iterm [$net getITerms] {
        lappend removed [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
        destroy_cell [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }
  set candidates $next
}
puts "ECO: [llength $removed] dead cells removed"

set undriven {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [loads $net] == 0} continue
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driven 1
    }
  }
  if {!$driven} {
    lappend undriven [$net getName]
  }
}
if {[llength $undriven]} {
  stage_fail "nets left without a driver: [lrange $undriven 0 9]"
}

# PLACEMENT
# Each new cell starts at the mean position of the pins it connects to,
# taken over a few rounds so that chains of new cells settle between their
# fixed ends. Nets with many loads are left out, or a cell on a reset or
# enable net would be drawn to the middle of the block. Only new and
# replaced cells are then legalized.
set centre_fanout 8
proc centre {inst position} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > $::centre_fanout} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $position $neighbour]} {
        lassign [dict get $position $neighbour] x y
      } elseif {[$neighbour isPlaced]} {
        lassign [$other getAvgXY] found x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set moving {}
foreach inst $placed_cells {
  if {![$inst isPlaced]} {
    lappend moving $inst
  }
}
set position [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $moving {
    set point [centre $inst $position]
    if {[llength $point]} {
      dict set position $inst $point
    }
  }
}
foreach inst $moving {
  if {![dict exists $position $inst]} {
    stage_fail "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $position $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# New registers take the clock and reset leaves of the nearest register
# that shares them.
foreach entry $eco_pin_neighbours {
  lassign $entry name pin neighbours
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance inf
  foreach neighbour_name $neighbours {
    set neighbour [$block findInst $neighbour_name]
    if {$neighbour eq "NULL" || [$neighbour findITerm $pin] eq "NULL"} continue
    lassign [$neighbour getLocation] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $neighbour
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    stage_fail "no register near $name shares its $pin"
  }
  set net [[$best findITerm $pin] getNet]
  attach [$inst findITerm $pin] $net
  puts "leaf: $name $pin from [$net getName] of [$best getName]"
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || $inst in $placed_cells} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters $scan_tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters $scan_tie_cell -left 0 -right 0
check_placement -verbose
global_connect

# SCAN CHAINS
# Each chain is walked from its scan_in port to its scan_out port through
# SCD pins, lockup latches and buffers, so a chain that the edit broke fails
# the stage. The lengths are written for the scan shift simulation.
proc scan_step {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [list [[[$iterm getInst] findITerm Q] getNet] 1 [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![scan_load $iterm]} continue
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal]} {
        return [list [$other getNet] 0 NULL]
      }
    }
  }
  return {}
}

set chain_report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set steps 0
  set first NULL
  set last NULL
  while {[$out_port getNet] ne $net} {
    set step [scan_step $net]
    if {![llength $step] || [incr steps] > 100000} {
      stage_fail "scan chain $chain ends at net [$net getName] after $length flops"
    }
    lassign $step net counted flop
    if {$counted} {
      incr length
      set last $flop
      if {$first eq "NULL"} {
        set first $flop
      }
    }
  }
  puts $chain_report "chain $chain length $length first [$first getName] last [$last getName]"
  puts "ECO: scan chain $chain holds $length flops"
}
close $chain_report

# REPAIR
# Every cell and net that the ECO did not touch is held with dont_touch, so
# the repairs size and buffer only the new cones, and only new and resized
# cells are legalized. The new cells can land up to some 70 um from where
# the repair saw them and their nets route around the release's wires, so
# the ECO keeps a wider slew margin than the release, and a second round
# repairs from the legalized places.
set eco_slew_margin 30                  ;# percent of each slew limit kept in hand

proc changed_cell {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::cells_before $name]
    || [dict get $::cells_before $name] ne [[$inst getMaster] getName]}]
}

proc repair_cones {with_timing} {
  set touched_nets [dict create]
  foreach inst [$::block getInsts] {
    if {![changed_cell $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
  }
  foreach endpoint $::eco_endpoint_pins {
    dict set touched_nets [lindex $endpoint 2] 1
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[changed_cell $inst] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  set held_nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }

  estimate_parasitics -placement
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::repair_cap_margin
  if {$with_timing} {
    repair_timing -setup -setup_margin $::setup_margin_droute
    repair_timing -hold -hold_margin $::hold_margin {*}$::hold_repair_options
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [changed_cell $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -masters $::scan_tie_cell -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

repair_cones 1
repair_cones 0
set_placement_padding -masters $scan_tie_cell -left 0 -right 0
check_placement -verbose
global_connect

# ROUTING CHANGES
# Nets whose pins changed or moved lose their wires, and the global router
# routes them again as the incremental session closes.
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $name
}
global_route -end_incremental -congestion_report_file $report_dir/eco_functional_congestion.rpt

# REPORT
set report [open $out_dir/eco_changes.txt w]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    puts $report "added $name $master"
    incr added
  } elseif {[dict get $cells_before $name] ne $master} {
    puts $report "resized $name [dict get $cells_before $name] $master"
    incr resized
  }
}
foreach entry $replaced {
  puts $report "replaced [join $entry]"
}
foreach entry [concat $removed_registers $removed] {
  if {[$block findInst [lindex $entry 0]] eq "NULL"} {
    puts $report "removed [join $entry]"
  }
}
foreach name [lsort $touched] {
  puts $report "net $name"
}
close $report
puts "ECO: $added cells added, [llength $replaced] registers replaced, [llength $removed_registers] registers removed,\
  $resized resized, [llength $removed] dead cells removed, [llength $touched] nets to route again"
puts "ECO: [llength $new_flops] new registers, outside the scan chains"

estimate_parasitics -placement
report_corners "after edit:"

save_stage
write_verilog -remove_cells [concat $tap_cells $decap_cells $fill_cells] [env_or NETLIST_OUT $out_dir/1_eco_place.v]
