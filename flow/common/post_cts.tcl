# Repair after the clock tree

# The scan chains stitched again along the built tree's leaves, before hold
# repair (scan_restitch.tcl); at the top before the long nets are buffered
# around the partition row.
proc hht_restitch {} {
  if {[info exists ::env(HHT_SCAN_LOOP)] && $::env(HHT_SCAN_LOOP) ne ""} {
    source $::env(HHT_ROOT)/flow/common/scan_restitch.tcl
    hht_scan::restitch
  }
}

# Take out the builder's balancing delays, hang the SRAMs on the register
# tree, and pad or strengthen each leaf until its registers arrive at the
# partition's clock target.
if {[info exists ::env(HHT_CLOCK_TARGET)]} {
  set ::clock_tree_built 1
  read_sdc $::env(HHT_SDC)
  hht_clock::remove_delay_buffers
  hang_macro_clocks
  hht_clock::balance clk $::env(HHT_CLOCK_TARGET) 6 BUFx2_ASAP7_75t_SL 20 8 {BUFx4_ASAP7_75t_L 32}
  hht_restitch
}

# Hang the partitions' clock trunk on clk at its target, then delay and
# balance the strips' subtrees to the partitions' insertion, and buffer the
# long nets across the partition row around it.
if {[info commands hht_trunk::attach] ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(HHT_SDC)
  hht_clock::remove_delay_buffers
  hht_trunk::attach
  hht_trunk::attach_strips
  hht_restitch
  hht_detour::run
  # The tree stays as balanced until global routing's repair is done
  # (released in flow/hht/post_grt.tcl): in release build 5 that repair
  # swapped the north strip's twelve delay pads to SLVT, which put the
  # strip's registers about 45 ps before the others once routed
  # (runs/release_5.rst).
  utl::info FLW 835 "[hht_clock::keep_tree 1] clock buffers kept from the repairs"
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
