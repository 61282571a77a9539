source [file join [file dirname [info script]] common.tcl]

# FILL
# Decap cells are listed ahead of plain fill so that they take the gaps
# that hold them, and every row is then continuous for the wells and rails.
filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
set filled [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $decap_cells || $master in $fill_cells} {
    dict incr filled $master
  }
}
puts "fill: $filled"

# CHECKS
# The decap cells stand beside routed wires, so the router's rules are
# checked again over the whole block.
drt::check_drc -output_file $report_dir/fill_violations.rpt
set report [open $report_dir/fill_violations.rpt r]
set drc_count [regexp -all -line {^violation type} [read $report]]
close $report
set antenna_count [check_antennas -report_file $report_dir/fill_antenna.rpt]
puts "router violations: $drc_count, antenna violations: $antenna_count"
if {$drc_count > 0 || $antenna_count > 0} {
  stage_fail "$drc_count router violations and $antenna_count antenna violations after fill"
}

save_stage
