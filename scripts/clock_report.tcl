set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/block.tcl
set corner $::env(CORNER)
set tech_dir $::env(TECH_DIR)
source $tech_dir/kit.tcl
source $tech_dir/cells.tcl
set_thread_count 4

# DESIGN AT ONE CORNER
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty [set lib_$corner]
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(DB_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_timing_derate
extract_parasitics -ext_model_file $rcx_rules($corner)
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)

proc um {value} {
  return [expr {double($value) / [$::block getDefUnits]}]
}

# REGIONS
# From the macro rows, as the clock tree stage sorts its sinks.
set bottoms {}
set tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bottoms [um [[$inst getBBox] yMin]]
    lappend tops [um [[$inst getBBox] yMax]]
  }
}
if {[llength $bottoms] == 0} {
  puts "ERROR: no macros in $::env(DB_IN)"
  exit 1
}
set bottoms [lsort -real $bottoms]
set tops [lsort -real $tops]
set row_a_bottom [lindex $bottoms 0]
set row_b_bottom [lindex $bottoms end]
set row_b_top [lindex $tops end]
set row_a_top $row_a_bottom
foreach top $tops {
  if {$top < $row_b_bottom} {
    set row_a_top [expr {max($row_a_top, $top)}]
  }
}

proc region {y} {
  if {$y < $::row_a_bottom} { return band_b }
  if {$y <= $::row_a_top} { return row_a }
  if {$y < $::row_b_bottom} { return spine }
  if {$y <= $::row_b_top} { return row_b }
  return band_d
}

# SINKS BY GROUP
# Each clock pin of a register, latch or SRAM, with its late arrival.
set groups [dict create]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      puts "ERROR: no arrival at [get_full_name $pin]"
      exit 1
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set group "$name macros"
    } else {
      lassign [$iterm getAvgXY] found x y
      set group "$name registers [region [um $y]]"
    }
    dict lappend groups $group $arrival
    dict lappend groups "$name all" $arrival
  }
}

puts [format "clock arrival at %s (ns, rising edge, no derate)" $corner]
puts [format "%-32s %6s %7s %7s %7s %7s" group sinks min mean max spread]
foreach group [lsort [dict keys $groups]] {
  set values [lsort -real [dict get $groups $group]]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  puts [format "%-32s %6d %7.3f %7.3f %7.3f %7.3f" $group [llength $values] $low \
    [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

# CLOCK NETWORK
# Buffers, inverters and gates from each clock port to the sinks, and the
# routed wire of their nets. Antenna diodes drive nothing and are left out.
set cells [dict create]
set wire 0.0
set nets 0
foreach port $clock_ports {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr nets
    set net_wire [$net getWire]
    if {$net_wire ne "NULL"} {
      set wire [expr {$wire + [um [$net_wire getLength]]}]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && [lsearch -exact $clock_gate_cells [$master getName]] < 0)} continue
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
      if {[llength $outputs] == 0} continue
      dict incr cells [$master getName]
      lappend pending {*}$outputs
    }
  }
}
puts "clock network: $nets nets, [format %.0f $wire] um of routed wire"
set total 0
foreach master [lsort [dict keys $cells]] {
  puts [format "  %-32s %5d" $master [dict get $cells $master]]
  incr total [dict get $cells $master]
}
puts "  total cells                      $total"
