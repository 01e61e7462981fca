# Routed hold ECO

# Reads a routed, balanced level (HOLD_ECO_ODB) with sign-off's extraction at
# SS and FF and the functional constraints with the shift paths timed, and
# repairs every endpoint under HOLD_ECO_MARGIN ps of hold slack with delay
# cells. Only the new cells are legalized, with every other cell held in
# place, and the nets on new cells and their neighbours are rerouted. The
# result goes to HOLD_ECO_OUT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HHT_ROOT)/flow/common/eco_route.tcl
read_db $::env(HOLD_ECO_ODB)
if {[info exists ::env(BALANCE_RVT_LEF)] && $::env(BALANCE_RVT_LEF) ne ""} {
  read_lef -library $::env(BALANCE_RVT_LEF)
}
read_spef -corner slow $::env(HOLD_ECO_SPEF_SLOW)
read_spef -corner fast $::env(HOLD_ECO_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(HHT_SDC)
set_propagated_clock [all_clocks]

proc report {label} {
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set short [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $::margin]]
  utl::info FLW 871 [format "%s: hold %.1f ps, %d endpoints under %s ps, setup %.1f ps" $label $hold $short $::margin $setup]
}

set margin $::env(HOLD_ECO_MARGIN)
set before [hht_eco::snapshot]
report before

# repair with the delay cells, setup kept
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin -setup_margin 2 -verbose
set added [llength [hht_eco::changed $before]]
utl::info FLW 872 "$added cells added or changed"

# only the new cells move
hht_eco::finish $before $added $::env(REPORTS_DIR)/hold_eco_drc.rpt
write_db $::env(HOLD_ECO_OUT)
