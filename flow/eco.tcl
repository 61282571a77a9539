set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

# Options that only the router's own build takes come from its hook file.
set route_options {}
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

# PARASITICS
# The repairs read the routed layout as sign-off extracts it.
extract_openrcx [file dirname $::env(DB_OUT)]/spef_eco_in
report_corners "before ECO:"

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

# REPAIR
# Hold was repaired before routing with its margin, so the ECO mends only
# the ends that sign-off's extraction shows within its small guard. Cells that stand now are locked
# while the new and resized ones are legalized, so that routed neighbours
# stay where they are.
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin [expr {$setup_target + $setup_margin_droute}]
repair_timing -hold -hold_margin $hold_margin_eco {*}$hold_repair_options

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $scan_tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Diodes that the router added stand beside tie cells without the padding,
# which only legalization needs, so the check runs without it.
set_placement_padding -masters $scan_tie_cell -left 0 -right 0
check_placement -verbose
global_connect

# Nets whose pins changed or moved lose their wires and are routed again.
set pins_after [net_pins]
set touched 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
set resized 0
dict for {name master} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, $resized resized, $touched nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
if {$touched > 0} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $droute_end_iteration {*}$route_options \
    -output_drc $report_dir/eco_violations.rpt -verbose 1
  set drc_count [drt::detailed_route_num_drvs]
} else {
  set drc_count 0
}
set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]
puts "router violations: $drc_count, antenna violations: $antenna_count"

save_stage

# TIMING ON EXTRACTED PARASITICS
extract_openrcx [file dirname $::env(DB_OUT)]/spef_eco
report_corners "after ECO:"
report_timing_files eco
report_design_area

if {$drc_count > 0 || $antenna_count > 0} {
  stage_fail "$drc_count router violations and $antenna_count antenna violations left"
}
