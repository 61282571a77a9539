#!/usr/bin/env tclsh

if {[llength $argv] < 2} {
  puts stderr "usage: tclsh scripts/check_netlist.tcl TECH_DIR NETLIST \[SUMMARY\]"
  exit 2
}
lassign $argv tech netlist summary
source [file join $tech kit.tcl]
source [file join $tech cells.tcl]

set channel [open $netlist r]
set text [read $channel]
close $channel

# INSTANCES
set known [concat $library_cells $fill_cells $tap_cells $sram_masters]
set count [dict create]
set faults {}
set modules 0
foreach line [split $text \n] {
  if {[regexp {^\s*module\s} $line]} { incr modules }
  if {![regexp {^\s*([A-Za-z_\\$][^\s(]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]} continue
  if {$master in {module macromodule primitive}} continue
  dict incr count $master
  if {$master ni $known} {
    lappend faults "unmapped cell $master ($name)"
  } elseif {$master in $latch_cells && $master ni $clock_gate_cells && $master ni $lockup_cells} {
    lappend faults "latch $master ($name)"
  }
}
if {$modules != 1} { lappend faults "$modules modules, one flat module expected" }
if {![dict size $count]} { lappend faults "no cell instances found" }

# AREAS
set size [dict create]
foreach lef [concat [list $cell_lef] $sram_lefs] {
  set channel [open $lef r]
  set master ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
    if {$master ne "" && [regexp {^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set size $master [expr {$width * $height}]
      set master ""
    }
  }
  close $channel
}

# COUNTS
set flops 0
set macros 0
set gates 0
set physical 0
set total 0
set cell_area 0.0
set macro_area 0.0
dict for {master number} $count {
  incr total $number
  if {![dict exists $size $master]} {
    lappend faults "no LEF size for $master"
    continue
  }
  if {$master in $sram_masters} {
    set macro_area [expr {$macro_area + $number * [dict get $size $master]}]
  } else {
    set cell_area [expr {$cell_area + $number * [dict get $size $master]}]
  }
  if {$master in $sram_masters} {
    incr macros $number
  } elseif {$master in $clock_gate_cells} {
    incr gates $number
  } elseif {[regexp {__s?e?df} $master]} {
    incr flops $number
  } elseif {$master in $fill_cells || $master in $tap_cells || $master in $decap_cells} {
    incr physical $number
  }
}
set logic [expr {$total - $flops - $macros - $gates - $physical}]
set report [format "%-18s %10d\n%-18s %10d\n%-18s %10d\n%-18s %10d\n%-18s %10d\n%-18s %10.0f\n%-18s %10.0f\n" \
  "cells" [expr {$total - $macros - $physical}] "logic cells" $logic "flip-flops" $flops "clock gates" $gates \
  "macros" $macros "cell area (um2)" $cell_area "macro area (um2)" $macro_area]
puts -nonewline $report
if {$summary ne ""} {
  set channel [open $summary w]
  puts -nonewline $channel $report
  close $channel
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] { puts stderr "check_netlist: $fault" }
  puts stderr "check_netlist: [llength $faults] faults in $netlist"
  exit 1
}
