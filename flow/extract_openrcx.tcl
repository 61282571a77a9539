# EXTRACTION IN OPENROAD
# Run by OpenROAD on a DEF of the layout, for the clock ECO: sign-off
# extracts with OpenROAD's extractor, and on run r33's layout the layout
# tool's own extraction put the core clock's full spread at ss 0.085 ns
# under sign-off's (0.292 against 0.378 ns; runs/r33_clock_eco.rst).
# TECH_DIR holds the kit's file list, DEF_IN the layout, RULES the
# extraction rules and SPEF_OUT the result.
source $::env(TECH_DIR)/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DEF_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF_OUT)
