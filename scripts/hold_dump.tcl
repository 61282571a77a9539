set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count [env_or CHECK_THREADS 4]
source $flow_dir/corners.tcl
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

set parasitics [env_or PARASITICS extracted]   ;# global_route, extracted or openrcx
set endpoints_out $::env(ENDPOINTS_OUT)
file mkdir [file dirname $endpoints_out]

# PARASITICS
# Hold is judged at the fast corner, extracted with the minimum rules as
# sign-off does.
switch -- $parasitics {
  global_route {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $rcx_rules($fast_corner)
    set spef [file rootname $endpoints_out].spef
    write_spef $spef
    read_spef -corner $fast_corner $spef
  }
  openrcx {
    extract_openrcx [file rootname $endpoints_out]_openrcx
  }
  default {
    stage_fail "PARASITICS must be global_route, extracted or openrcx, not $parasitics"
  }
}

# ENDPOINTS
set paths [find_timing_paths -path_delay min -scenes $fast_corner -group_path_count 1000000 \
  -endpoint_path_count 1 -sort_by_slack]
set out [open $endpoints_out w]
puts $out "endpoint\tslack_ns"
foreach path $paths {
  puts $out "[get_full_name [get_property $path endpoint]]\t[format %.4f [get_property $path slack]]"
}
close $out

puts "dumped [llength $paths] hold endpoints with $parasitics parasitics"
if {[llength $paths] == 0} {
  stage_fail "no hold endpoint in $::env(DB_IN)"
}
