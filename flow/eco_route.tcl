set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

# Options that only the router's own build takes come from its hook file.
set route_options {}
if {[env_or PNR_HOOKS ""] ne ""} {
  source $::env(PNR_HOOKS)
}
set_thread_count [env_or ECO_THREADS $thread_count]
set out_dir [file dirname $::env(DB_OUT)]

set_routing_layers -signal $signal_layers -clock $clock_layers

# CORNERS
source $flow_dir/corners.tcl
estimate_parasitics -placement
read_sdc $sdc_file
free_scan_enable
source $flow_dir/eco_common.tcl

# DETAILED ROUTE
# The edit stage took the fill out and routed the changed nets globally, so
# the router keeps every other wire and works from their guides.
remove_fillers
lassign [split $signal_layers -] bottom_layer top_layer
set_placement_padding -masters $scan_tie_cell -left 1 -right 1
proc route {round} {
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
    -droute_end_iter $::droute_end_iteration {*}$::route_options \
    -output_drc $::report_dir/eco_route_violations_$round.rpt -verbose 1
  return [drt::detailed_route_num_drvs]
}
set drc_count [route 0]

# ANTENNAS
# Rerouted long nets can break the antenna rule again, so repair and route
# are repeated until the check is clean or the rounds run out.
set antenna_rounds 4
set antenna_count [check_antennas -report_file $report_dir/eco_route_antenna_0.rpt]
for {set round 1} {$round <= $antenna_rounds && $antenna_count > 0} {incr round} {
  repair_antennas [lindex $antenna_port 0] -ratio_margin $antenna_ratio_margin
  set drc_count [route $round]
  set antenna_count [check_antennas -report_file $report_dir/eco_route_antenna_$round.rpt]
  puts "antenna round $round: $antenna_count antenna violations, $drc_count router violations"
}
global_connect

# FILL
filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
global_connect
set_placement_padding -masters $scan_tie_cell -left 0 -right 0
check_placement -verbose

# CHECKS
# A net with two pins or more and no wire would be an open that neither the
# router nor the antenna check reports.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
drt::check_drc -output_file $report_dir/eco_fill_violations.rpt
set report [open $report_dir/eco_fill_violations.rpt r]
set fill_drc_count [regexp -all -line {^violation type} [read $report]]
close $report
set antenna_count [check_antennas -report_file $report_dir/eco_final_antenna.rpt]
puts "router violations: $drc_count, after fill: $fill_drc_count, antenna violations: $antenna_count,\
  unrouted nets: [llength $unrouted]"

save_stage
write_def [env_or DEF_OUT $out_dir/final.def]
write_verilog -remove_cells [concat $tap_cells $decap_cells $fill_cells] [env_or NETLIST_OUT $out_dir/final.v]
write_sdc [env_or SDC_OUT $out_dir/final.sdc]

# TIMING ON EXTRACTED PARASITICS
extract_corners $out_dir/spef_eco
report_corners "ECO:"
report_timing_files eco_functional
write_slacks $out_dir/eco_slacks.txt

if {$drc_count > 0 || $fill_drc_count > 0 || $antenna_count > 0 || [llength $unrouted] > 0} {
  stage_fail "$drc_count router violations, $fill_drc_count after fill, $antenna_count antenna violations\
    and [llength $unrouted] unrouted nets left ([lrange $unrouted 0 4])"
}
