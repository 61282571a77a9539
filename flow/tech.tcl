#!/usr/bin/env tclsh

if {[llength $argv] != 1 || ![info exists env(PDK_ROOT)]} {
  puts stderr "usage: PDK_ROOT=... tclsh flow/tech.tcl OUTPUT_FOLDER"
  exit 2
}
set output [file normalize [lindex $argv 0]]
source [file join [file dirname [file normalize [info script]]] block.tcl]
set kit [file join $env(PDK_ROOT) sky130A libs.ref]
set cell_kit [file join $kit sky130_fd_sc_hd]
set sram_kit [file join $kit sky130_sram_macros]
set prefix sky130_fd_sc_hd__

set tech_lef [file join $cell_kit techlef sky130_fd_sc_hd__nom.tlef]
set cell_lef [file join $cell_kit lef sky130_fd_sc_hd.lef]
set corners [list $slow_corner $typical_corner $fast_corner]

proc fail {message} {
  puts stderr "tech: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path.part w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.part $path
}

file mkdir $output

# ROUTING LAYERS
set layers {}
set layer ""
foreach line [split [read_text $tech_lef] \n] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[llength $words] == 2 && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
    set kind($layer) ""
    continue
  }
  if {$layer eq ""} continue
  switch -- [lindex $words 0] {
    TYPE      { set kind($layer) [lindex $words 1] }
    DIRECTION { set direction($layer) [string tolower [lindex $words 1]] }
    PITCH     { set pitch($layer) [lrange $words 1 end-1] }
    OFFSET    { set offset($layer) [lrange $words 1 end-1] }
    END {
      if {[lindex $words 1] eq $layer} {
        if {$kind($layer) eq "ROUTING"} { lappend layers $layer }
        set layer ""
      }
    }
  }
}

# Tracks are laid in both directions at the layer's pitch, so that the
# router has off-direction tracks for pin access and jogs.
set tracks ""
foreach layer {met1 met2 met3 met4 met5} {
  if {$layer ni $layers || ![info exists pitch($layer)] || ![info exists offset($layer)] || ![info exists direction($layer)]} {
    fail "$tech_lef gives no pitch, offset or direction for $layer"
  }
  lassign $pitch($layer) pitch_x pitch_y
  lassign $offset($layer) offset_x offset_y
  if {$pitch_y eq ""} { set pitch_y $pitch_x }
  if {$offset_y eq ""} { set offset_y $offset_x }
  append tracks "make_tracks $layer -x_offset $offset_x -x_pitch $pitch_x -y_offset $offset_y -y_pitch $pitch_y\n"
  append tracks "set layer_direction($layer) $direction($layer)\n"
}
write_text [file join $output tracks.tcl] $tracks

# LIBRARY CONTENTS
set physical {}
foreach line [split [read_text $cell_lef] \n] {
  if {[regexp "^MACRO\\s+${prefix}(\\S+)" $line -> name]} { lappend physical $name }
}
set timed {}
set slow_lib [file join $cell_kit lib sky130_fd_sc_hd__$slow_corner.lib]
foreach {-> name} [regexp -all -inline -line "^\\s*cell\\s*\\(\\s*\"?${prefix}(\\w+)" [read_text $slow_lib]] {
  lappend timed $name
}
if {[llength $physical] < 400 || [llength $timed] < 400} { fail "too few cells read from the kit" }

proc matching {names patterns} {
  set found {}
  foreach name $names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $name; break }
    }
  }
  return $found
}

proc without {names removed} {
  set kept {}
  foreach name $names {
    if {$name ni $removed} { lappend kept $name }
  }
  return $kept
}

proc full_names {names} {
  lmap name $names { string cat $::prefix $name }
}

# Every list below starts from the cells that have both a layout and a
# timing view, and only removes cells from it.
set cells [lsort [lmap name $timed { expr {$name in $physical ? $name : [continue]} }]]

# Never placed: probe points, low-power and spare cells, and the weakest
# drive strengths, which leave no margin at the slow corner.
set never [matching $cells {probe* lpflow_* macro_sparecell *_0}]
set usable [without $cells $never]

set clock_cells [matching $usable {clkbuf_* clkinv_* clkinvlp_* clkdlybuf*}]
set delay_cells [matching $usable {dlygate* dlymetal*}]
set tie_cells [matching $usable {conb_*}]
set decap_cells [matching $usable {decap_*}]
set antenna_cells [matching $usable {diode_*}]
set latch_cells [matching $usable {dl[rx]* dlclkp_* sdlclkp_*}]
set three_state [matching $usable {ebufn_* einv*}]
set flops [matching $usable {df* edf* sdf* sedf*}]

# Registers map only to rising-edge flip-flops with one output and at most
# one of set and clear, and only to those with a scan twin in the library.
set plain_flops {}
foreach name [without [matching $flops {df*}] [matching $flops {*bp_* *n_* dfbb*}]] {
  if {"s$name" in $usable} { lappend plain_flops $name }
}
set scan_flops [lmap name $plain_flops { string cat s $name }]
set logic [without $usable [concat $clock_cells $delay_cells $tie_cells $decap_cells $antenna_cells \
  $latch_cells $three_state $flops]]
set logic [concat $logic $plain_flops]

set clock_buffers [without [matching $clock_cells {clkbuf_*}] [matching $clock_cells {clkbuf_1}]]
set clock_delay_buffers [matching $clock_cells {clkdlybuf4s*_2}]
set clock_gates [matching $latch_cells {sdlclkp_*}]
set lockup_latches [matching $latch_cells {dlxtn_1}]
set fill_cells [lsort -dictionary [matching $physical {fill_*}]]
set tap_cells [matching $physical {tapvpwrvgnd_1}]
set hold_buffers [concat $delay_cells [matching $logic {buf_1 buf_2}]]

# Layout may insert logic, scan, clock, hold, tie and antenna cells; all
# other cells of the library are barred from its repairs.
set layout_cells [concat $logic $scan_flops $clock_buffers $clock_delay_buffers $clock_gates $lockup_latches $hold_buffers \
  $tie_cells $antenna_cells $decap_cells]
set dont_use [without $cells $layout_cells]
set synthesis_dont_use [without $cells [concat $logic $tie_cells $clock_gates]]

foreach {label list} [list logic $logic clock_buffers $clock_buffers clock_delay_buffers $clock_delay_buffers hold_buffers $hold_buffers \
    tie $tie_cells fill $fill_cells decap $decap_cells tap $tap_cells antenna $antenna_cells \
    clock_gates $clock_gates lockup $lockup_latches plain_flops $plain_flops] {
  if {![llength $list]} { fail "the $label list is empty" }
}

set text ""
foreach {variable list} [list \
    library_cells $cells \
    dont_use_cells $dont_use \
    synthesis_dont_use_cells $synthesis_dont_use \
    logic_cells $logic \
    clock_buffers $clock_buffers \
    clock_delay_buffers $clock_delay_buffers \
    hold_buffers $hold_buffers \
    tie_cells $tie_cells \
    fill_cells $fill_cells \
    decap_cells $decap_cells \
    tap_cells $tap_cells \
    antenna_cells $antenna_cells \
    clock_gate_cells $clock_gates \
    latch_cells $latch_cells \
    lockup_cells $lockup_latches] {
  append text "set $variable {[full_names $list]}\n"
}
append text "set clock_root_buffer $prefix[lindex [lsort -dictionary $clock_buffers] end]\n"
append text "set tap_cell $prefix[lindex $tap_cells 0]\n"
append text "set tie_high_port {$prefix[lindex $tie_cells 0] HI}\n"
append text "set tie_low_port {$prefix[lindex $tie_cells 0] LO}\n"
append text "set antenna_port {$prefix[lindex $antenna_cells 0] DIODE}\n"
append text "set scan_twins {\n"
foreach name $plain_flops {
  append text "  $prefix$name $prefix[string cat s $name]\n"
}
append text "}\n"
write_text [file join $output cells.tcl] $text

# SRAM VIEWS
# The kit's SRAM abstracts have no antenna data, so each input pin gets a
# gate area and the router can repair the nets into it.
foreach sram $sram_masters {
  set lines {}
  set inputs 0
  foreach line [split [read_text [file join $sram_kit lef $sram.lef]] \n] {
    lappend lines $line
    if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
      lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
      incr inputs
    }
  }
  if {$inputs < 20} { fail "$sram.lef has only $inputs input pins" }
  set text [join $lines \n]
  if {![regsub {^VERSION\s+5\.4\s*;} $text {VERSION 5.7 ;} text]} { fail "$sram.lef has an unexpected version" }
  write_text [file join $output $sram.lef] $text

  # The 0.04 ns transition limit on address and mask pins is met by no
  # cell. It is dropped here and replaced by a limit in the constraints.
  set text [read_text [file join $sram_kit lib ${sram}_TT_1p8V_25C.lib]]
  set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
  if {$removed != 3} { fail "${sram}_TT_1p8V_25C.lib had $removed pin transition limits, 3 expected" }
  write_text [file join $output ${sram}_TT_1p8V_25C.lib] $text
}

# CELL VIEWS
# The kit's cell abstract gives the diode's pin a gate area as well as its
# diffusion area, so the router counted every diode as a load and passed
# nets that sign-off's antenna check fails. The copy keeps the diffusion
# area only.
set lines {}
set macro ""
set removed 0
foreach line [split [read_text $cell_lef] \n] {
  regexp {^MACRO\s+(\S+)} $line -> macro
  if {[string match *__diode_* $macro] && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
    incr removed
    continue
  }
  lappend lines $line
}
if {$removed < 1} { fail "no diode gate area found in $cell_lef" }
set run_cell_lef [file join $output sky130_fd_sc_hd.lef]
write_text $run_cell_lef [join $lines \n]

# KIT PATHS
set text ""
append text "set tech_lef $tech_lef\n"
append text "set cell_lef $run_cell_lef\n"
append text "set site unithd\n"
foreach corner $corners {
  append text "set lib_$corner [file join $cell_kit lib sky130_fd_sc_hd__$corner.lib]\n"
}
append text "set slow_lib $slow_lib\n"
append text "set sram_masters {[join $sram_masters]}\n"
append text "set sram_lefs {[lmap sram $sram_masters { file join $output $sram.lef }]}\n"
append text "set sram_libs {[lmap sram $sram_masters { file join $output ${sram}_TT_1p8V_25C.lib }]}\n"
write_text [file join $output kit.tcl] $text
