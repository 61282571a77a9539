# Options of the router's own build, which upstream OpenROAD lacks
set route_options [list -droute_time_limit $droute_time_limit]
# Hold repair pads ends that meet the margin narrowly unless told not to
set hold_repair_options [list -hold_missed_only]

# WIRE DENSITY
# The router's estimate takes a capacitance for an isolated and for a dense
# wire on each layer, as shares of the layer's value, and prices each wire
# between them by its neighbours in the global route.
proc set_wire_density {layer isolated dense} {
  set_layer_rc -layer $layer -crowding [list $isolated $dense]
}
