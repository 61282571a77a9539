set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/block.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stage_fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Seed trials place the block at other seeds.
set placement_seed [env_or PLACEMENT_SEED $placement_seed]

set tech_dir [env_or TECH_DIR build/tech]
set report_dir [env_or REPORT_DIR build/pnr/reports]
file mkdir $report_dir
source $tech_dir/cells.tcl
set scan_lockup_cell [lindex $lockup_cells 0]
lassign $tie_low_port scan_tie_cell scan_tie_pin
set_thread_count $thread_count

# TECHNOLOGY AND LIBRARIES
source $tech_dir/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}

# DESIGN
if {[env_or DB_IN ""] ne ""} {
  read_db $::env(DB_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $design_name
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# CONSTRAINTS
# Every warning while the SDC is read fails the stage, so that a line which
# matches nothing cannot pass unseen.
set sdc_file [env_or SDC_FILE constraints/func.sdc]
utl::redirectStringBegin
set sdc_error [catch {read_sdc $sdc_file} sdc_message]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {$sdc_error} {
  stage_fail "reading $sdc_file: $sdc_message"
}
set sdc_warnings [regexp -all -inline -line {^.*WARNING.*$} $sdc_log]
if {[llength $sdc_warnings] > 0} {
  stage_fail "$sdc_file gave [llength $sdc_warnings] warnings"
}

# PARASITICS
# The fitted per-layer table replaces the LEF values once it exists.
set rc_table [env_or RC_TABLE $flow_dir/rc_table.tcl]
if {[file exists $rc_table]} {
  source $rc_table
} else {
  puts "NOTE: no RC table at $rc_table, wire RC taken from the technology LEF"
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
}

# WIRE DENSITY
# Where the table gives shares for isolated and dense wires and the router
# takes them, each wire is priced between the two by its neighbours. Once
# set, the router keeps them for the session.
set wire_density_in_force 0
if {[env_or PNR_HOOKS ""] ne ""} {
  source $::env(PNR_HOOKS)
}
if {[info exists wire_density]} {
  if {[info commands set_wire_density] eq ""} {
    puts "NOTE: the router takes no wire density, so wires are priced at the table's values"
  } else {
    foreach {layer shares} $wire_density {
      set_wire_density $layer {*}$shares
    }
    set wire_density_in_force 1
  }
}

set_dont_use $dont_use_cells

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc save_stage {} {
  set db_out $::env(DB_OUT)
  file mkdir [file dirname $db_out]
  write_db $db_out
}

# POINT GROUPS
# Points are lists of x and y in um followed by any item.
# Groups are cut at the median of their longer extent, in proportion to the
# groups on either side, until each holds at most the fanout within the span.
# Weighted, a point counts as many loads as it has items, and the cut is
# placed by the loads on either side.
proc split_points {points groups span {weighted 0}} {
  set groups [expr {min($groups, [llength $points])}]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$groups <= 1} {
    if {max($width, $height) <= $span || [llength $points] < 2} {
      return [list $points]
    }
    set groups 2
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set lower_groups [expr {$groups / 2}]
  set cut [expr {round(double([llength $points]) * $lower_groups / $groups)}]
  if {$weighted} {
    set loads [lmap point $points {llength [lindex $point 2]}]
    set total [tcl::mathop::+ {*}$loads]
    set wanted [expr {round(double($total) * $lower_groups / $groups)}]
    set cut 0
    set below 0
    while {$cut < [llength $points] - 1 && $below + [lindex $loads $cut] <= $wanted} {
      incr below [lindex $loads $cut]
      incr cut
    }
    set cut [expr {max(1, $cut)}]
  }
  return [concat [split_points [lrange $points 0 [expr {$cut - 1}]] $lower_groups $span $weighted] \
    [split_points [lrange $points $cut end] [expr {$groups - $lower_groups}] $span $weighted]]
}
