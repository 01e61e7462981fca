# Stage partition views

# Write the partition's Liberty for the one corner loaded in this session,
# and its LEF once, from the routed database with its extracted parasitics,
# or from the last placed database while the partition is not routed. The
# constraints are read without port drivers, because write_timing_model
# would count the clock port's driver into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(ABSTRACT_CORNER)
set ::env(HHT_VIEWS) 1
unset -nocomplain ::env(HHT_SCAN_FREE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[file exists $::env(RESULTS_DIR)/6_final.odb]} {
  set stem 6_final
  read_db $::env(RESULTS_DIR)/$stem.odb
  set ::clock_tree_built 1
  read_sdc $::env(HHT_SDC)
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  set stem 3_place
  if {[file exists $::env(RESULTS_DIR)/3_6_place_repair_timing.odb]} {
    set stem 3_6_place_repair_timing
  }
  read_db $::env(RESULTS_DIR)/$stem.odb
  read_sdc $::env(HHT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The block's clock latency stays inside its arcs, as the top sees them.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hht_stage_$view_corner $::env(RESULTS_DIR)/hht_stage_$view_corner.lib
utl::info FLW 551 "Wrote hht_stage_$view_corner.lib from $stem.odb"
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/hht_stage.lef
  utl::info FLW 552 "Wrote hht_stage.lef from $stem.odb"
}
