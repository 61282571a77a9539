set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/block.tcl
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
# Arrivals are nominal, as the sign-off's skew takes them.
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
# Without sign-off's parasitics the global route's estimate is taken, as
# the global-route balance sees the tree.
set spef $::env(SPEF_IN)
if {$spef eq ""} {
  source $flow_dir/rc_table.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -global_routing
} elseif {[file exists $spef]} {
  read_spef $spef
} else {
  report_fail "no parasitics file $spef"
}

proc um {value} {
  return [expr {double($value) / [$::block getDefUnits]}]
}

proc cell_level {inst parent_level} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::clock_gate_cells $master] >= 0} { return gate }
  if {[string match *_root* $name]} { return root }
  if {[string match clock_delay* $name]} { return delay }
  if {[string match *_delay* $name]} { return chain }
  if {[string match clock_branch* $name]} {
    return [expr {$parent_level eq "root" ? "trunk" : "branch"}]
  }
  if {[string match clock_tap* $name]} { return tap }
  if {[string match clock_mid* $name]} { return mid }
  if {[string match clock_leaf* $name]} { return leaf }
  return other
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# A lockup latch opens on the falling edge, and that edge counts.
proc sink_arrival {pin} {
  if {[string match */GATE_N [get_full_name $pin]]} {
    set clock [lindex [get_property $pin clocks] 0]
    return [expr {[get_property $pin arrival_max_fall] - [get_property $clock period] / 2.0}]
  }
  return [get_property $pin arrival_max_rise]
}

# TREE AND SINKS
# Each cell and each sink with the path of tree cells above it, as
# level:name from the root down.
set cells [open $::env(CELLS_OUT) w]
set sinks [open $::env(SINKS_OUT) w]
puts $cells "cell\tclock\tlevel\tmaster\tx_um\ty_um\tloads\twire_um\tarrival_ns\tpath"
puts $sinks "pin\tclock\tkind\tx_um\ty_um\tarrival_ns\tpath"
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    report_fail "no clock port $port in $::env(DB_IN)"
  }
  set pending [list [list [$bterm getNet] port {}]]
  set count 0
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net driver_level path
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lassign [$iterm getAvgXY] found x y
      if {[$master isBlock] || ([$master isSequential] && [lsearch -exact $clock_gate_cells [$master getName]] < 0)} {
        set pin [sta::db_to_sta_pin $iterm]
        set arrival [sink_arrival $pin]
        if {$arrival eq "" || $arrival eq "INF"} {
          report_fail "no arrival at [get_full_name $pin]"
        }
        set kind [expr {[$master isBlock] ? "macro" : ([string match GATE_N [[$iterm getMTerm] getName]] ? "latch" : "register")}]
        puts $sinks [format "%s\t%s\t%s\t%.1f\t%.1f\t%.4f\t%s" [string map {\\ {}} [get_full_name $pin]] $port $kind \
          [um $x] [um $y] $arrival [join $path " "]]
        incr count
        continue
      }
      set output [output_iterm $inst]
      if {$output eq ""} continue
      set inst_level [cell_level $inst $driver_level]
      set out_net [$output getNet]
      set wire [$out_net getWire]
      set length [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
      set arrival [get_property [sta::db_to_sta_pin $output] arrival_max_rise]
      set name [string map {\\ {}} [$inst getName]]
      set cell_path [concat $path [list "$inst_level:$name"]]
      puts $cells [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%d\t%.0f\t%.4f\t%s" $name $port $inst_level \
        [string map {sky130_fd_sc_hd__ {}} [$master getName]] [um $x] [um $y] [expr {[llength [$out_net getITerms]] - 1}] \
        $length $arrival [join $path " "]]
      lappend pending [list $out_net $inst_level $cell_path]
    }
  }
  if {$count == 0} {
    report_fail "clock $port reaches no sink"
  }
}
close $cells
close $sinks
