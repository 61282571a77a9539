set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/block.tcl
set stage $::env(STAGE)                 ;# cts, groute or final
set corner $::env(CORNER)
set tech_dir $::env(TECH_DIR)
source $tech_dir/kit.tcl
source $tech_dir/cells.tcl
set_thread_count 4

proc report_fail {message} {
  puts "ERROR: $message"
  exit 1
}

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

# PARASITICS
# The clock tree and global-route stages are timed on the estimates that
# those stages use, from the fitted table. The routed database is extracted.
switch -- $stage {
  cts {
    source $flow_dir/rc_table.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  groute {
    source $flow_dir/rc_table.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
  }
  final {
    extract_parasitics -ext_model_file $rcx_rules($corner)
    write_spef $::env(SPEF_OUT)
    read_spef $::env(SPEF_OUT)
    set parasitics "extracted"
  }
  default {
    report_fail "STAGE must be cts, groute or final, not $stage"
  }
}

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
  report_fail "no macros in $::env(DB_IN)"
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

proc summary {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  return [list [llength $values] $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

# SINKS BY GROUP
# Each clock pin of a register, latch or SRAM, with its late arrival. A
# lockup latch opens on the falling edge, and that edge's arrival counts.
# Clock gates are not sinks and are counted with the network below.
set groups [dict create]
set clocks {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lappend clocks $name
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match */GATE_N [get_full_name $pin]]} {
      set arrival [expr {[get_property $pin arrival_max_fall] - [get_property $clock period] / 2.0}]
    }
    if {$arrival eq "" || $arrival eq "INF"} {
      report_fail "no arrival at [get_full_name $pin]"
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
  if {![dict exists $groups "$name all"]} {
    report_fail "clock $name reaches no register, latch or SRAM"
  }
}

# CLOCK NETWORK
# Buffers, inverters and gates from each clock port to the sinks, and their
# nets. Antenna diodes drive nothing and are left out.
proc cell_kind {master} {
  if {[lsearch -exact $::clock_gate_cells $master] >= 0} {
    return gates
  }
  set cell [get_lib_cells */$master]
  if {[get_property $cell is_buffer]} {
    return buffers
  }
  if {[get_property $cell is_inverter]} {
    return inverters
  }
  return other
}

set cells [dict create]
set kinds [dict create]
set clock_nets [dict create]
foreach port $clock_ports {
  if {[lsearch -exact $clocks $port] < 0} {
    report_fail "clock port $port has no clock of its name in $::env(SDC_FILE)"
  }
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict lappend clock_nets $port $net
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
      dict incr cells "$port [$master getName]"
      dict incr kinds "$port [cell_kind [$master getName]]"
      lappend pending {*}$outputs
    }
  }
}

# CLOCK WIRE
# Every stage gets the half perimeter of each net's pin box, so that the
# stages compare. The main figure is the routed length where the database
# is routed and the global route's own length at global route.
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

set box_wire [dict create]
set wire [dict create]
foreach port $clock_ports {
  dict set box_wire $port 0.0
  dict set wire $port 0.0
  foreach net [dict get $clock_nets $port] {
    dict set box_wire $port [expr {[dict get $box_wire $port] + [pin_box $net]}]
  }
}

switch -- $stage {
  cts {
    set wire_kind pin_box
    set wire $box_wire
  }
  groute {
    # The global router's lengths come by net from its report file.
    set wire_kind global_route
    set wire_file [file rootname $::env(FIGURES_OUT)]_wire.txt
    foreach port $clock_ports {
      set names [lmap net [dict get $clock_nets $port] {$net getName}]
      report_wire_length -net $names -global_route -file $wire_file
      set lengths [dict create]
      set handle [open $wire_file]
      # Fields are split on blanks, not read as a list, so that the
      # backslashes of escaped net names stay.
      foreach line [split [read $handle] \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 4 && [lindex $fields 0] eq "grt:"} {
          dict set lengths [lindex $fields 1] [lindex $fields 2]
        }
      }
      close $handle
      foreach name $names {
        if {![dict exists $lengths $name]} {
          report_fail "no global route length for clock net $name"
        }
        dict set wire $port [expr {[dict get $wire $port] + [dict get $lengths $name]}]
      }
    }
  }
  final {
    set wire_kind routed
    foreach port $clock_ports {
      foreach net [dict get $clock_nets $port] {
        set net_wire [$net getWire]
        if {$net_wire eq "NULL"} {
          report_fail "clock net [$net getName] is not routed"
        }
        dict set wire $port [expr {[dict get $wire $port] + [um [$net_wire getLength]]}]
      }
    }
  }
}

# REPORT
set wire_names {pin_box "the half perimeter of each net's pin box" global_route "the global route's length" routed "the routed length"}
set report [open $::env(REPORT_OUT) w]
set figures [open $::env(FIGURES_OUT) w]
puts $figures "stage $stage"
puts $figures "corner $corner"
puts $figures "parasitics [string map {" " _} $parasitics]"
puts $figures "wire_kind $wire_kind"

puts $report "clock report: $stage ([file tail $::env(DB_IN)]) at $corner, parasitics $parasitics"
puts $report "(ns, rising edge, no derate)"
puts $report ""
puts $report "INSERTION"
puts $report [format "%-12s %6s %7s %7s %7s %7s" clock sinks min mean max spread]
foreach port $clock_ports {
  lassign [summary [dict get $groups "$port all"]] count low mean high spread
  puts $report [format "%-12s %6d %7.3f %7.3f %7.3f %7.3f" $port $count $low $mean $high $spread]
  puts $figures "${port}_sinks $count"
  puts $figures [format "%s_insertion_min_ns %.3f" $port $low]
  puts $figures [format "%s_insertion_mean_ns %.3f" $port $mean]
  puts $figures [format "%s_insertion_max_ns %.3f" $port $high]
  puts $figures [format "%s_spread_ns %.3f" $port $spread]
}

puts $report ""
puts $report "ARRIVAL BY GROUP"
puts $report [format "%-32s %6s %7s %7s %7s %7s" group sinks min mean max spread]
foreach group [lsort [dict keys $groups]] {
  puts $report [format "%-32s %6d %7.3f %7.3f %7.3f %7.3f" $group {*}[summary [dict get $groups $group]]]
}

puts $report ""
puts $report "CLOCK CELLS"
foreach port $clock_ports {
  set total 0
  puts $report $port
  foreach key [lsort [dict keys $cells "$port *"]] {
    puts $report [format "  %-32s %5d" [lindex $key 1] [dict get $cells $key]]
    incr total [dict get $cells $key]
  }
  set counts {}
  foreach kind {buffers inverters gates other} {
    set count [expr {[dict exists $kinds "$port $kind"] ? [dict get $kinds "$port $kind"] : 0}]
    lappend counts "$count $kind"
    puts $figures "${port}_${kind} $count"
  }
  puts $report "  [join $counts {, }], total $total"
  puts $figures "${port}_cells $total"
}

puts $report ""
puts $report "CLOCK WIRE"
puts $report [format "%-12s %6s %10s %10s" clock nets "wire um" "box um"]
foreach port $clock_ports {
  set nets [llength [dict get $clock_nets $port]]
  puts $report [format "%-12s %6d %10.0f %10.0f" $port $nets [dict get $wire $port] [dict get $box_wire $port]]
  puts $figures "${port}_nets $nets"
  puts $figures [format "%s_wire_um %.0f" $port [dict get $wire $port]]
  puts $figures [format "%s_pin_box_um %.0f" $port [dict get $box_wire $port]]
}
puts $report "wire um: [dict get $wire_names $wire_kind]"
puts $report "box um: [dict get $wire_names pin_box]"
close $report
close $figures
