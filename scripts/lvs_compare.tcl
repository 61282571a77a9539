foreach name {LAYOUT SCHEMATIC CELL_SPICE SETUP TOP REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}

# NETLISTS
# The schematic is the Verilog netlist with the cells' transistor netlists
# below it. The SRAMs have no netlist on either side and are compared as
# black boxes by their pins.
set layout [readnet spice $::env(LAYOUT)]
set schematic [readnet verilog $::env(SCHEMATIC)]
readnet spice $::env(CELL_SPICE) $schematic

# COMPARISON
lvs "$layout $::env(TOP)" "$schematic $::env(TOP)" $::env(SETUP) $::env(REPORT) -blackbox -json
