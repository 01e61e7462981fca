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
# repair_timing leaves the lane input registers' port paths alone. Each
# endpoint still under the margin gets a delay cell in front of its own pin:
# the smallest cell of the list below whose delay at FF covers its shortfall
# plus 1 ps, where the pin's setup slack exceeds that cell's delay at SS by
# HOLD_ECO_SETUP_ROOM ps (default 10), for up to three rounds. The list runs
# from the smallest delay at SS up; the SLVT and LVT BUFx2 serve the
# endpoints whose setup slack is too small for an HB cell. Delays in ps at
# FF and SS, 1.5 fF load, 10 ps input slew, read from the kit's Liberty with
# OpenSTA.
set hold_cells {
  BUFx2_ASAP7_75t_SL  11.2 18.6
  BUFx2_ASAP7_75t_L   12.7 22.6
  HB1xp67_ASAP7_75t_L 15.6 28.5
  HB2xp67_ASAP7_75t_L 23.0 44.1
  HB3xp67_ASAP7_75t_L 31.3 61.8
  HB4xp67_ASAP7_75t_L 40.7 81.3
}
foreach {cell fast slow} $hold_cells {
  if {[get_lib_cells -quiet */$cell] eq ""} { utl::error FLW 873 "No $cell in the loaded libraries" }
}
set room [expr {[info exists ::env(HOLD_ECO_SETUP_ROOM)] ? $::env(HOLD_ECO_SETUP_ROOM) : 10.0}]
set guard [expr {[info exists ::env(HOLD_ECO_SETUP_GUARD)] ? $::env(HOLD_ECO_SETUP_GUARD) : 2.0}]
set inserted 0
set no_room 0
set stepped 0
set short_setup 0
for {set round 0} {$round < 3} {incr round} {
  # Path objects do not outlive the next timing query: names first.
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    dict set ends [get_full_name $endpoint] [get_property $path slack]
  }
  if {![dict size $ends]} break
  set placed 0
  set new_cells {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name slack} $ends {
    set pin [get_pins $name]
    set need [expr {$margin - $slack + 1.0}]
    set setup [get_property $pin slack_max]
    set choice ""
    set index -1
    foreach {cell fast slow} $hold_cells {
      if {$setup < $slow + $room} break
      set choice $cell
      incr index
      if {$fast >= $need} break
    }
    if {$choice eq ""} {
      incr no_room
      utl::info FLW 876 [format "%s: %.1f ps of hold, setup slack %.1f ps leaves no room" $name $slack $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell [lindex [get_lib_cells */$choice] 0] -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_eco_[incr inserted] -net_name hold_eco_net_$inserted
    # the new cell is the endpoint's driver now (insert_buffer does not
    # always keep the name it is given)
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { utl::error FLW 879 "No single driver of $name after its delay cell" }
    lappend new_cells [list [get_full_name [get_cells -of_objects $driver]] $name $index]
    incr placed
  }
  # The list's delays at SS hold for a 10 ps input slew; behind a slow port
  # or a long wire a cell takes longer. A new cell whose endpoint now has
  # less than HOLD_ECO_SETUP_GUARD ps of setup (default 2, repair_timing's
  # setup margin above) steps down the list until it has, or is the
  # smallest.
  foreach entry $new_cells {
    lassign $entry cell_name pin_name index
    while {$index > 0 && [get_property [get_pins $pin_name] slack_max] < $guard} {
      incr index -1
      replace_cell [get_cells $cell_name] [lindex [get_lib_cells */[lindex $hold_cells [expr {3 * $index}]]] 0]
      incr stepped
    }
    set setup [get_property [get_pins $pin_name] slack_max]
    if {$setup < $guard} {
      incr short_setup
      utl::warn FLW 877 [format "%s: setup slack %.1f ps behind the smallest delay cell %s" $pin_name $setup $cell_name]
    }
  }
  utl::info FLW 874 [format "Delay cell round %d: %d endpoints under %s ps, %d cells placed, hold %.1f ps, setup %.1f ps" \
    $round [dict size $ends] $margin $placed \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {!$placed} break
}
if {$no_room} { utl::warn FLW 875 "$no_room endpoint checks left alone for want of setup slack" }
utl::info FLW 878 "$stepped steps down the delay cell list for setup; $short_setup endpoints under $guard ps of setup behind a delay cell"
report after
set added [llength [hht_eco::changed $before]]
utl::info FLW 872 "$added cells added or changed"

# only the new cells move
hht_eco::finish $before $added $::env(REPORTS_DIR)/hold_eco_drc.rpt
write_db $::env(HOLD_ECO_OUT)
