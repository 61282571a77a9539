# Options of the router's own build, which upstream OpenROAD lacks
set route_options [list -droute_time_limit $droute_time_limit]
# Hold repair pads ends that meet the margin narrowly unless told not to
set hold_repair_options [list -hold_missed_only]
