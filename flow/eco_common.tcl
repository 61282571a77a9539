# Worst setup and hold slack of each scene, one line each, for the ECO report
proc write_slacks {file_name} {
  set channel [open $file_name w]
  foreach scene [list $::slow_corner $::fast_corner] {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        puts $channel "$scene [expr {$delay eq "max" ? "setup" : "hold"}] [format %.4f [get_property [lindex $paths 0] slack]]"
      }
    }
  }
  close $channel
}
