# Top level clock and electrical ECO

# Rebalance the top's own clock leaves on the routed parasitics, repair slew
# and setup there, and reroute only the nets whose cells changed. The tree
# was balanced on placement estimates, and its routed leaves came out up to
# 60 ps apart. ECO_ODB, ECO_SPEF and ECO_OUT name the files.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HHT_ROOT)/flow/common/clock_balance.tcl
source $::env(HHT_ROOT)/flow/common/eco_route.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(HHT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# note every cell's master and place
set before [hht_eco::snapshot]

# the partition pins' mean arrival and the top registers' target
set times {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hht_stage"} {
    lappend times [hht_clock::arrival [$inst findITerm clk]]
  }
}
set pin_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set target [expr {$pin_mean + [hht_clock::view_insertion $::env(HHT_STAGE_VIEWS)/hht_stage_slow.lib] + $::env(HHT_PIN_SLEW_OFFSET)}]
utl::info FLW 591 [format "Partition pins' mean %.1f ps, top registers' target %.1f ps" $pin_mean $target]

# Give the trunk's rule the width tables' width on M6 and M7, which routed
# databases built before the rule changed lack, and reroute the trunk.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets {}
if {$trunk_rule ne "NULL"} {
  foreach name {M6 M7} {
    set layer_rule [$trunk_rule getLayerRule [[[ord::get_db] getTech] findLayer $name]]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [ord::microns_to_dbu 0.16]} {
      $layer_rule setWidth [ord::microns_to_dbu 0.16]
      foreach net [$block getNets] {
        if {[string match stage_clock_* [$net getName]]} { dict set trunk_nets [$net getName] $net }
      }
    }
  }
}

# pad the early leaves, then repair inside the routed rows
remove_fillers
global_route -start_incremental
hht_clock::balance clk [expr {$target - [hht_clock::port_arrival clk]}] 5 BUFx2_ASAP7_75t_SL 20 12 {BUFx4_ASAP7_75t_L 32} 0
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 5
detailed_placement

# drop the wires of every net on a cell that is new, resized or moved, and
# on its neighbours within 2 um
set touched [dict merge [hht_eco::touched_nets $before 2.0] $trunk_nets]
hht_eco::drop_wires $touched
utl::info FLW 592 "Rerouting [dict size $touched] nets"

# reroute, fill and connect
global_route -end_incremental
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1} message]} {
  # Reroute every signal and clock net on the kept guides, as a last resort.
  utl::warn FLW 593 "Detailed routing stopped ($message), rerouting every net"
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
