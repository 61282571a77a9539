source [file join [file dirname [info script]] common.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven \
  -density $placement_density -random_seed $placement_seed \
  -pad_left $cell_padding -pad_right $cell_padding

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
