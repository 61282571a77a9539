# NET BOXES
# Each signal net's pin box and pin count from a routed database, and the
# macros' and core's boxes, in um, for make rc_compare: kind, name, box
# and pins on each line. DB_IN is the database and BOXES_OUT the file.
read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set out [open $::env(BOXES_OUT) w]
set core [$block getCoreArea]
puts $out "core\t-\t[um [$core xMin]]\t[um [$core yMin]]\t[um [$core xMax]]\t[um [$core yMax]]\t0"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $out "macro\t[$inst getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]\t0"
  }
}
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  puts $out "net\t[$net getName]\t[um [lindex $xs 0]]\t[um [lindex $ys 0]]\t[um [lindex $xs end]]\t[um [lindex $ys end]]\t[llength $xs]"
  incr count
}
close $out
if {$count == 0} {
  puts "ERROR: no signal net in $::env(DB_IN)"
  exit 1
}
puts "wrote the boxes of $count nets"
