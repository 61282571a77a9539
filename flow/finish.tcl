set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

# CHECKS
set failures {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  lappend failures "$unplaced cells unplaced"
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
foreach net_name [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "power grid $net_name: $message"
  }
}

# Signals keep to met1..met4; met5 holds only the power straps.
lassign [split $signal_layers -] bottom_layer top_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set high_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      incr high_nets
      break
    }
  }
}
if {$high_nets > 0} {
  lappend failures "$high_nets signal nets above $top_layer"
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  stage_fail "final checks failed"
}

# OUTPUTS
# The netlist leaves out the cells without logic (taps, decap, fill), which
# neither simulation nor equivalence needs.
set final_dir [file dirname $::env(DB_OUT)]
save_stage
write_def [env_or DEF_OUT $final_dir/final.def]
write_verilog -remove_cells [concat $tap_cells $decap_cells $fill_cells] [env_or NETLIST_OUT $final_dir/final.v]
write_sdc [env_or SDC_OUT $final_dir/final.sdc]
