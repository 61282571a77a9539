# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
# with DEF, IMAGE and optionally TECH_DIR, IMAGE_WIDTH and IMAGE_LAYERS in the environment.
set tech_dir build/tech
if {[info exists ::env(TECH_DIR)]} {
  set tech_dir $::env(TECH_DIR)
}
source $tech_dir/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def [file normalize $::env(DEF)]

set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Instances/Physical/*" false
  "Misc/Instances/Names" false
} {
  lappend options -display_option [list $control $value]
}
save_image -width $width {*}$options [file normalize $::env(IMAGE)]
