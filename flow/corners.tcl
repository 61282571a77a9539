# SCENES
# Setup is closed at the slow corner and hold at both. The SRAMs have a
# typical view only, so both scenes share it; the SDC derates them.
set mode [get_name [lindex [get_modes] 0]]
read_liberty [set lib_$fast_corner]
set sram_libraries {}
foreach library [get_libs sky130_sram*] {
  lappend sram_libraries [get_name $library]
}
define_scene $slow_corner -mode $mode -liberty [concat sky130_fd_sc_hd__$slow_corner $sram_libraries]
define_scene $fast_corner -mode $mode -liberty [concat sky130_fd_sc_hd__$fast_corner $sram_libraries]

# SCAN ENABLE
# The functional SDC holds scan_en at 0. In the layout it is left free, so
# that the shift paths get their hold repair and the enable tree its slew
# repair; sign-off's modes hold it again.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# REPORTS
proc report_corners {stage} {
  foreach scene [list $::slow_corner $::fast_corner] {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      puts "$stage $scene [expr {$delay eq "max" ? "setup" : "hold"}] worst slack $slack"
    }
  }
  report_tns -max
  report_tns -min
}

proc report_timing_files {stage} {
  set directory $::report_dir
  report_checks -path_delay max -scenes $::slow_corner -group_path_count 5 -format end > $directory/${stage}_setup_ends.rpt
  report_checks -path_delay min -scenes $::fast_corner -group_path_count 5 -format end > $directory/${stage}_hold_ends.rpt
  report_checks -path_delay max -scenes $::slow_corner -fields {slew cap fanout} > $directory/${stage}_setup_worst.rpt
  report_checks -path_delay min -scenes $::fast_corner -fields {slew cap fanout} > $directory/${stage}_hold_worst.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/${stage}_electrical.rpt
}

# EXTRACTION
# Extraction writes one SPEF for each corner, from that corner's rules, and
# the timer reads each into its own scene.
proc extract_corners {spef_dir} {
  file mkdir $spef_dir
  foreach scene [list $::slow_corner $::fast_corner] {
    extract_parasitics -ext_model_file $::rcx_rules($scene)
    write_spef $spef_dir/$scene.spef
  }
  foreach scene [list $::slow_corner $::fast_corner] {
    read_spef -corner $scene $spef_dir/$scene.spef
  }
}

# EXTRACTION IN OPENROAD
# Sign-off reads the layout as DEF into OpenROAD and extracts there. The
# layout tool's own extraction of the same layout put the clock spread
# 0.085 ns lower (run r33), so the stages after detailed routing time on
# OpenROAD's extraction, with the rules that the flow gives each corner.
proc extract_openrcx {dir} {
  file mkdir $dir
  file delete -force {*}[glob -nocomplain $dir/*.spef]
  write_def $dir/layout.def
  foreach scene [list $::slow_corner $::fast_corner] {
    if {[catch {exec env TECH_DIR=$::tech_dir DEF_IN=$dir/layout.def RULES=$::rcx_rules($scene) SPEF_OUT=$dir/$scene.spef \
        openroad -no_splash -no_init -exit $::flow_dir/extract_openrcx.tcl > $dir/$scene.log 2>@1} message]} {
      stage_fail "OpenROAD extraction at $scene failed ($message), see $dir/$scene.log"
    }
    if {![file exists $dir/$scene.spef]} {
      stage_fail "OpenROAD extraction at $scene wrote no $dir/$scene.spef"
    }
  }
  foreach scene [list $::slow_corner $::fast_corner] {
    read_spef -corner $scene $dir/$scene.spef
  }
}
