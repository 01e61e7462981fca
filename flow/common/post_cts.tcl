# Repair after the clock tree

# hang the SRAMs on the register tree
if {[info commands hang_macro_clocks] ne ""} {
  hang_macro_clocks
}

# Read the constraints again now that the tree is built, so the port budgets
# count from the registers' mean clock arrival. SDC_FILE is unset in this
# step, so the path comes as HHT_SDC.
set ::clock_tree_built 1
read_sdc $::env(HHT_SDC)

# repair and legalize
repair_timing_helper
detailed_placement
