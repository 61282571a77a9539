set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

# Options that only the router's own build takes come from its hook file.
set hold_repair_options {}
if {[env_or PNR_HOOKS ""] ne ""} {
  source $::env(PNR_HOOKS)
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# CORNERS
source $flow_dir/corners.tcl
estimate_parasitics -placement
read_sdc $sdc_file
free_scan_enable

# GLOBAL ROUTE
# Capacity is cut on the lower layers, where pin access and the rails take
# tracks that the global router does not see. A route with overflow stops
# the stage.
foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $scan_tie_cell -left 1 -right 1
# GROUTE_SEED, which the layout stages clear, gives another draw of the
# global router's net order, for make groute_draws alone.
if {[env_or GROUTE_SEED ""] ne ""} {
  set_global_routing_random -seed $::env(GROUTE_SEED)
  puts "global route draw $::env(GROUTE_SEED)"
}
global_route -verbose -congestion_iterations $groute_iterations -congestion_report_file $report_dir/grt_congestion.rpt
estimate_parasitics -global_routing
report_corners "routed:"

# CLOCK BALANCE
# The trees are balanced again on the global route's parasitics, which
# follow the routed clock wires far closer than the placement's estimate
# that the tree stage balanced on. The trees are released while the delay
# cells go in and held again after.
source $flow_dir/clock_common.tcl
set clock_refresh {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
proc route_target {clock} {
  set arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {sink_arrival $pin}]]
  return [lindex $arrivals [expr {int($::clock_route_delay_quantile * ([llength $arrivals] - 1))}]]
}

global_route -start_incremental
foreach clock $clock_ports {
  set levels [tree_levels_of $clock]
  foreach cell [concat {*}[dict values $levels]] {
    $cell setDoNotTouch 0
    foreach net [clock_nets_of $cell] {
      $net setDoNotTouch 0
    }
  }
  report_spread $clock "global route:"
  set levels [balance_clock $clock $levels [route_target $clock] $clock_route_delay_window \
    $clock_route_delay_rounds $clock_refresh $clock_route_spread_aim]
  foreach cell [concat {*}[dict values $levels]] {
    $cell setDoNotTouch 1
    foreach net [clock_nets_of $cell] {
      $net setDoNotTouch 1
    }
  }
}

# The core clock's balance moves its mean, so the AXI root chain is set
# again on the global route.
foreach port [lrange $clock_ports 1 end] {
  align_root_chain [lindex $clock_ports 0] $port $clock_refresh
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "balanced:"

# REPAIR
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin [expr {$setup_target + $setup_margin_groute}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "repaired:"

# ANTENNAS
# The SRAM inputs carry an antenna gate area in the run-time LEF copies, so
# the nets into them are repaired here as well.
repair_antennas [lindex $antenna_port 0] -ratio_margin $antenna_ratio_margin
set antenna_violations [check_antennas -report_file $report_dir/grt_antenna.rpt]
puts "antenna violations after repair: $antenna_violations"
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
report_corners "global route:"
report_clock_skew -setup
report_clock_skew -hold
report_timing_files grt
report_design_area

save_stage
