foreach name {GDS TOP MACRO_LEFS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    quit -noprompt
  }
}
set out [file normalize $::env(OUT)]
crashbackups stop
set work [file dirname $out]
file mkdir $work

# MACRO ABSTRACTS
# The SRAMs are read from their LEF before the GDS, and the GDS reader keeps
# them, so each macro is extracted as a black box with its pins.
foreach lef $::env(MACRO_LEFS) {
  lef read $lef
}
gds noduplicates true
gds readonly true
gds read $::env(GDS)
load $::env(TOP) -dereference

# EXTRACTION
# Labels are made unique, so that two pieces of one net that the layout
# leaves apart are not joined by their common name.
cd $work
select top cell
extract no all
extract do local
extract unique
extract all
ext2spice lvs
ext2spice -o $out $::env(TOP).ext
puts "LVS EXTRACT DONE $out"
quit -noprompt
