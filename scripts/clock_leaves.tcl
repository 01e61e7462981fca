# Mean clock arrival of each leaf net of the top's tree, at SS

# Reads a database with placement estimates (as the clock tree step balances
# it) or, where LEAF_SPEF names a file, with extracted parasitics, and writes
# one line a leaf (and one a partition clock pin) to LEAF_OUT: root port, net, registers, mean arrival in ps,
# and the cell that drives it. Comparing the two shows where routing moved
# the leaves away from the estimate the tree was balanced on.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HHT_ROOT)/flow/common/clock_balance.tcl
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(HHT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LEAF_SPEF)] && $::env(LEAF_SPEF) ne ""} {
  read_spef $::env(LEAF_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the clock wire estimate that the tree step uses, or the set_wire_rc
  # arguments in LEAF_WIRE_RC
  if {[info exists ::env(LEAF_WIRE_RC)] && $::env(LEAF_WIRE_RC) ne ""} {
    set_wire_rc -clock {*}$::env(LEAF_WIRE_RC)
  } else {
    source $::env(HHT_BLOCK_DIR)/clock_rc.tcl
  }
  estimate_parasitics -placement
}
set out [open $::env(LEAF_OUT) w]
set count 0
foreach port {clk reg_clk} {
  foreach leaf [hht_clock::leaves $port] {
    lassign $leaf net mean registers head
    puts $out [format "%s %s %d %.1f %s" $port [$net getName] $registers $mean [$head getName]]
    incr count
  }
}
# the partitions' clock pins, as one-pin leaves of their own
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "hht_stage"} continue
  set pin [get_pins [$inst getName]/clk]
  set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  puts $out [format "clk %s/clk 1 %.1f %s" [$inst getName] [get_property $pin arrival_max_rise] [$driver getName]]
}
close $out
if {$count == 0} {
  utl::error FLW 599 "No clock leaves found in $::env(REPORT_ODB)"
}
utl::info FLW 598 "Wrote $count clock leaves to $::env(LEAF_OUT)"
