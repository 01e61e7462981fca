# Timing ECO round on a routed database

# Repair timing with sign-off's parasitics, then reroute only what moved.
# ECO_ODB, ECO_SPEF_SLOW, ECO_SPEF_FAST and ECO_OUT name the files.
proc eco_round {hold_margin} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ECO_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(HHT_SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
  set block [ord::get_db_block]

  # note every cell's master and place
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # repair inside the routed rows
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -hold -hold_margin $hold_margin
  detailed_placement

  # drop the wires of every net on a cell that is new, resized or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 571 "Rerouting [dict size $touched] nets"

  # reroute, fill and connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(ECO_OUT)
}
