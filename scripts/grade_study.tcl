proc study_fail {message} {
  puts "ERROR: $message"
  exit 1
}

foreach name {TIMING_DIR STUDY_DIR} {
  if {![info exists ::env($name)]} {
    study_fail "$name is not set"
  }
}
set timing_dir [file normalize $::env(TIMING_DIR)]  ;# a sign-off folder timing/MODE/CORNER
set study_dir [file normalize $::env(STUDY_DIR)]
set endpoint_count [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : 200}]
set_thread_count 4

if {![string is integer -strict $endpoint_count] || $endpoint_count < 1} {
  study_fail "ENDPOINTS must be a positive count, not $endpoint_count"
}
foreach name {sta.tcl sta.tsv} {
  if {![file readable [file join $timing_dir $name]]} {
    study_fail "$timing_dir has no $name: TIMING_DIR must be a sign-off folder timing/MODE/CORNER"
  }
}
set corner [file tail $timing_dir]
file mkdir $study_dir

# SIGN-OFF SESSION
# The libraries, layout, parasitics, SDC files and variables are those that
# sign-off's own script for this corner named, read in its order: the port
# budgets ask for clock arrivals, so the SPEF is read before the SDC and
# again after it. The slack must then come out as sign-off's.
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set handle [open [file join $timing_dir sta.tcl]]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root) } $line]} {
    $reader eval $line
  }
}
close $handle
foreach name {libs odb spef sdc vars root} {
  if {![$reader eval [list info exists ::so::$name]]} {
    study_fail "sign-off's sta.tcl in $timing_dir sets no ::so::$name"
  }
  set signoff($name) [$reader eval [list set ::so::$name]]
}
interp delete $reader

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

suppress_message STA 1212
foreach lib $signoff(libs) {
  read_liberty $lib
}
read_db $signoff(odb)
read_parasitics $signoff(spef)

set ::clock_tree_built 1
foreach {name value} $signoff(vars) {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $signoff(root)
foreach sdc $signoff(sdc) {
  source $sdc
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics $signoff(spef)

# AGREEMENT WITH SIGN-OFF
set handle [open [file join $timing_dir sta.tsv]]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "worst"} {
    set signoff_worst([lindex $fields 1]) [lindex $fields 2]
  }
}
close $handle
foreach side {max min} {
  if {![info exists signoff_worst($side)]} {
    study_fail "sta.tsv in $timing_dir has no worst $side slack"
  }
  set worst($side) [expr {[sta::worst_slack_cmd $side] * 1e9}]
  if {abs($worst($side) - $signoff_worst($side)) > 0.0005} {
    study_fail "worst $side slack [format %.4f $worst($side)] ns against sign-off's $signoff_worst($side) ns"
  }
}

# NAMING
# A unit is the instance under the top, or under u_extender, with the lane
# pairs one level further down. A macro is its own unit, and a port counts
# by its bus prefix.
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
    if {[regexp {^(s_axi|hit|subj|hsp|scan)_} $name -> prefix]} {
      return "${prefix}_* (port)"
    }
    return "$name (port)"
  }
  set instance [get_full_name [$pin instance]]
  set parts [split $instance .]
  if {[lindex $parts end] eq "u_macro"} {
    return $instance
  }
  set depth 1
  if {[lindex $parts 0] eq "u_extender"} {
    set depth [expr {[string match {g_pair*} [lindex $parts 1]] ? 3 : 2}]
  }
  return [join [lrange $parts 0 [expr {$depth - 1}]] .]
}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3
set full_paths {}

# The worst path of a search, as a report row. The path is freed by the next
# search, so its full report is taken now. The launch edge is read from it.
proc study_path {label side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return [format "%-46s %8s" $label "no path"]
  }
  set path [lindex $paths 0]
  sta::redirect_string_begin
  sta::report_path_ends [list $path]
  set text [sta::redirect_string_end]
  lappend ::full_paths "# $label" $text
  set edge ?
  regexp {clock \S+ \((rise|fall) edge\)} $text -> edge
  format "%-46s %8.3f %-4s %s -> %s" $label [get_property $path slack] $edge \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set clocks [lmap clock [all_clocks] { format "%s %.3f ns" [get_name $clock] [get_property $clock period] }]
set summary [open [file join $study_dir summary.txt] w]
puts $summary "corner $corner, [join $clocks {, }]"

# ENDPOINTS BY CHECK
# Each endpoint counts once, with its worst path, as in sign-off's own count.
# The next search frees these paths, so the worst setup endpoints are kept
# by name.
set worst_ends {}
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -sort_by_slack]
  array unset count
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    if {$side eq "max" && [llength $worst_ends] < $endpoint_count} {
      set start_pin [get_property $end startpoint]
      set end_pin [$end pin]
      lappend worst_ends [list $slack [$end check_role] [unit_of $start_pin] [unit_of $end_pin] \
        [get_full_name $start_pin] [get_full_name $end_pin]]
    }
    foreach role [list [$end check_role] all] {
      incr count($role,all)
      if {![info exists count($role,worst)] || $slack < $count($role,worst)} {
        set count($role,worst) $slack
      }
      foreach limit {0.5 1.0 2.0} {
        if {$slack < $limit} {
          incr count($role,$limit)
        }
      }
      if {$slack < 0} {
        incr count($role,failing)
        set count($role,tns) [expr {([info exists count($role,tns)] ? $count($role,tns) : 0.0) + $slack}]
      }
    }
  }
  puts $summary ""
  puts $summary [format "%-4s %-16s %9s %8s %10s %10s %8s %8s %8s" side check endpoints failing "worst ns" "TNS ns" \
    "< 0.5" "< 1.0" "< 2.0"]
  foreach key [lsort [array names count *,all]] {
    set role [lindex [split $key ,] 0]
    foreach column {failing tns 0.5 1.0 2.0} {
      if {![info exists count($role,$column)]} {
        set count($role,$column) 0
      }
    }
    puts $summary [format "%-4s %-16s %9d %8d %10.3f %10.3f %8d %8d %8d" $side $role $count($key) $count($role,failing) \
      $count($role,worst) $count($role,tns) $count($role,0.5) $count($role,1.0) $count($role,2.0)]
  }
}
close $summary

# WORST SETUP ENDPOINTS BY UNIT
if {[llength $worst_ends] < $endpoint_count} {
  study_fail "only [llength $worst_ends] setup endpoints, not $endpoint_count"
}
set listing [open [file join $study_dir worst_endpoints.tsv] w]
puts $listing "slack_ns\tcheck\tstart_unit\tend_unit\tstartpoint\tendpoint"
array unset group
foreach row $worst_ends {
  puts $listing [join [list [format %.3f [lindex $row 0]] {*}[lrange $row 1 end]] \t]
  lappend group([lrange $row 2 3]) [lindex $row 0]
}
close $listing

set table [open [file join $study_dir groups.txt] w]
puts $table [format "%-38s %-38s %9s %8s %9s" "start unit" "end unit" endpoints failing "worst ns"]
set rows {}
foreach key [array names group] {
  set failing 0
  foreach slack $group($key) {
    if {$slack < 0} {
      incr failing
    }
  }
  lappend rows [list {*}$key [llength $group($key)] $failing [tcl::mathfunc::min {*}$group($key)]]
}
foreach row [lsort -real -index 4 $rows] {
  puts $table [format "%-38s %-38s %9d %8d %9.3f" {*}[lrange $row 0 3] [lindex $row 4]]
}
close $table

# SRAM READS AND WRITES
# Read data leaves each macro after the falling edge of its clock, so the
# path to the wrapper's register has half a period less the clock-to-data.
set memories [lsort [lmap cell [get_cells -filter is_memory *] { get_full_name $cell }]]
if {[llength $memories] == 0} {
  study_fail "the layout has no memory instance"
}
set report [open [file join $study_dir srams.txt] w]
foreach memory $memories {
  foreach port {0 1} {
    set reads [get_pins -quiet $memory/dout$port*]
    if {[llength $reads]} {
      puts $report [study_path "$memory dout$port" max -through $reads]
      puts $report [study_path "$memory dout$port, hold" min -through $reads]
    }
  }
  puts $report [study_path "$memory inputs" max -to [get_cells $memory]]
}
close $report

# FIXED LATENCIES
# The same-diagonal forward and each step of the hit pipeline up to the
# trigger decision. Each row is the worst path of the stage over all four banks.
set stages {
  "edge 0: hit ports to port register"        {ports hit_*}                                {cells u_ingress.*}
  "edge 1: port register to steering"         {cells u_ingress.main_* u_ingress.skid_*}    {cells u_ingress.steer_* u_ingress.u_steer_gate*}
  "edge 2: steering and FIFOs to issue"       {cells u_ingress.*}                          {cells u_bank*.issue_* u_bank*.u_issue_gate*}
  "edge 3: issue to macro read port"          {cells u_bank*.issue_*}                      {cells u_bank*.u_table.u_macro}
  "edge 3: issue to read stage"               {cells u_bank*.issue_*}                      {cells u_bank*.read_* u_bank*.u_read_gate*}
  "edge 4: macro read data (falling edge)"    {cells u_bank*.u_table.u_macro}              {cells u_bank*.u_table.p1_rdata*}
  "edge 4: bypass match, read to test stage"  {cells u_bank*.read_* u_bank*.decision_address* u_bank*.decision_valid* u_bank*.older_address* u_bank*.older_valid* u_bank*.test_word* u_bank*.test_valid*} {cells u_bank*.test_*}
  "edge 5: forward, decided word to decision" {cells u_bank*.decision_word*}               {cells u_bank*.decision_*}
  "edge 5: older words to decision"           {cells u_bank*.older_word* u_bank*.oldest_word*} {cells u_bank*.decision_*}
  "edge 5: table read data to decision"       {cells u_bank*.u_table.p1_rdata*}            {cells u_bank*.decision_*}
  "edge 5: test stage to decision"            {cells u_bank*.test_*}                       {cells u_bank*.decision_*}
  "edge 6: decision to macro write port"      {cells u_bank*.decision_*}                   {cells u_bank*.u_table.u_macro}
  "credit: decision to credit register"       {cells u_bank*.decision_*}                   {cells u_ingress.credit_ok* u_ingress.credits_used*}
  "write-back: extender to issue"             {cells u_ingress.writeback_* u_ingress.bank_writeback_valid*} {cells u_bank*.issue_* u_bank*.u_issue_gate*}
}
proc objects {spec} {
  set kind [lindex $spec 0]
  set found {}
  foreach pattern [lrange $spec 1 end] {
    set matched [get_$kind -quiet $pattern]
    if {[llength $matched] == 0} {
      study_fail "$pattern matches no $kind"
    }
    lappend found {*}$matched
  }
  return $found
}
set report [open [file join $study_dir latency.txt] w]
foreach {label from to} $stages {
  puts $report [study_path $label max -from [objects $from] -to [objects $to]]
}
close $report

# FULL PATHS
set handle [open [file join $study_dir paths.rpt] w]
puts $handle [join $full_paths \n]
close $handle

puts "grade study of $corner: worst setup [format %.3f $worst(max)] ns, hold [format %.3f $worst(min)] ns, written to $study_dir"
