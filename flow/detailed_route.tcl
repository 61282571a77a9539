set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

# Options that only the router's own build takes come from its hook file.
set route_options {}
if {[env_or PNR_HOOKS ""] ne ""} {
  source $::env(PNR_HOOKS)
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# CORNERS
source $flow_dir/corners.tcl
estimate_parasitics -placement
read_sdc $sdc_file
free_scan_enable

# DETAILED ROUTE
# Signals stay on met1 to met4; met5 carries only the power straps. A route
# that has not closed within its iterations stops with its violations left,
# and the stage fails on them.
lassign [split $signal_layers -] bottom_layer top_layer
set_placement_padding -masters $scan_tie_cell -left 1 -right 1
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $droute_end_iteration {*}$route_options \
  -output_drc $report_dir/drt_violations.rpt -verbose 1
set drc_count [drt::detailed_route_num_drvs]
set antenna_count [check_antennas -report_file $report_dir/drt_antenna.rpt]
puts "router violations: $drc_count, antenna violations: $antenna_count"
global_connect

save_stage

# TIMING ON EXTRACTED PARASITICS
extract_corners [file dirname $::env(DB_OUT)]/spef_route
report_corners "detailed route:"
report_clock_skew -setup
report_clock_skew -hold
report_timing_files drt
report_design_area

if {$drc_count > 0 || $antenna_count > 0} {
  stage_fail "$drc_count router violations and $antenna_count antenna violations left"
}
