# Repair after the clock tree

# trim the ungated tree's root delay, then hang the SRAMs on the register tree
if {[info commands trim_root_delay] ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(HHT_SDC)
  trim_root_delay
}
if {[info commands hang_macro_clocks] ne ""} {
  hang_macro_clocks
}

# hang the partitions' clock trunk on the top's tree
if {[info commands hht_trunk::attach] ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(HHT_SDC)
  hht_trunk::retie_late_gates
  hht_trunk::attach
}

# Read the constraints again now that the tree is built, so the port budgets
# count from the registers' mean clock arrival. SDC_FILE is unset in this
# step, so the path comes as HHT_SDC.
set ::clock_tree_built 1
read_sdc $::env(HHT_SDC)

# Estimate the wires again, since the SRAM clock pins changed nets.
estimate_parasitics -placement

# keep the tree before repair, for analysis
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# The platform's *xp* pattern bars the HB delay cells too. Free them for hold
# repair, because the SRAM inputs need about 50 ps of hold at each corner.
unset_dont_use [get_lib_cells HB*]

# repair and legalize
repair_timing_helper -max_buffer_percent 30
detailed_placement
