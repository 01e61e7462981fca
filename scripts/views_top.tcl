# Top level views

# Write the top's Liberty for the one corner loaded in this session, and its
# LEF once, from the routed database with the parasitics that sign-off
# extracted. The constraints are read without port drivers, because
# write_timing_model would count the clock port's driver into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(VIEWS_CORNER)
set ::env(HHT_VIEWS) 1
unset -nocomplain ::env(HHT_SCAN_FREE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# read the routed top
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(HHT_SDC)
read_spef $::env(VIEWS_SPEF)
utl::info FLW 591 "Read [file tail $::env(VIEWS_ODB)] and [file tail $::env(VIEWS_SPEF)] at the $view_corner corner"

# Keep the block's clock latency inside its arcs, as the chip sees them.
set_clock_latency -source 0 [all_clocks]

# write the views
file mkdir $::env(VIEWS_OUT)
write_timing_model -library_name hht_$view_corner $::env(VIEWS_OUT)/hht_$view_corner.lib
utl::info FLW 592 "Wrote hht_$view_corner.lib"
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/hht.lef
  utl::info FLW 593 "Wrote hht.lef"
}
