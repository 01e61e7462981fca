# Flat timing of hht across the partitions

set flat_task "flat timing"
source [file join [file dirname [info script]] flat_design.tcl]
set mode [flat_input FLAT_MODE]
set report_path [flat_input FLAT_REPORT]
set sdc constraints/hht.$mode.sdc
if {![file readable $sdc]} { give_up "missing $sdc" }

# Drop the flow's setting, so that functional mode holds scan_en low as at sign-off.
unset -nocomplain ::env(HHT_SCAN_FREE)

# Propagate the clocks once the tree is built. Placed netlists have no tree, so their clocks stay ideal.
set ::clock_tree_built [expr {!$placed}]
if {[catch {read_sdc $sdc} message]} { give_up "reading $sdc: $message" }
if {!$placed} { set_propagated_clock [all_clocks] }

# The top's constraints see each partition as a view and never name the SRAM.
# Give its typical-only arcs the 10% derate of the partition's own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_cell]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram_cell]

puts "timing $mode at $corner"
set lines [list "flat timing of hht, mode $mode, corner $corner"]
set failures 0
set checks 0

# time the whole design
lappend lines [format "  %-6s %9s %11s %18s" check "WNS ps" "TNS ps" "failing endpoints"]
foreach side {max min} check {setup hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  lappend lines [format "  %-6s %9.1f %11.1f %18d" $check $wns $tns $failing]
  incr checks
  if {$wns < 0 || $failing} { incr failures }
}

# Each group is the paths through some partition pins. The worst path's
# endpoint must lie where the group says, or the pins do not mean the hop.
set groups [list ingress u_stage1/lane_in_* {^u_stage1/}]
for {set n 1} {$n < $stage_count} {incr n} {
  lappend groups "hop $n to [expr {$n + 1}]" u_stage$n/lane_out_* "^u_stage[expr {$n + 1}]/"
}
lappend groups export u_stage$stage_count/lane_out_* {^(?!u_stage)}
lappend groups configuration {u_stage*/cfg_* u_stage*/epoch* u_stage*/rst_n} {}

lappend lines [format "  %-14s %9s %9s  %s" group "setup ps" "hold ps" "worst hold path"]
foreach {name pattern endpoint_pattern} $groups {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} { give_up "no pins match $pattern" }
  set slacks {}
  set worst_hold ""
  set verdict ""
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
    if {![llength $ends]} {
      lappend slacks none
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} { set worst $end }
    }
    set endpoint [get_full_name [$worst pin]]
    set startpoint [get_full_name [get_property $worst startpoint]]
    if {$endpoint_pattern ne "" && ![regexp $endpoint_pattern $endpoint]} {
      lappend lines "  $name: worst path ends at $endpoint, outside the group"
      set verdict ": FAIL"
    }
    lappend slacks [sta::time_sta_ui [$worst slack]]
    if {$side eq "min"} { set worst_hold "$startpoint to $endpoint" }
  }
  incr checks
  foreach slack $slacks {
    if {$slack eq "none" || $slack < 0} { set verdict ": FAIL" }
  }
  if {$verdict ne ""} { incr failures }
  lappend lines [format "  %-14s %9s %9s  %s%s" $name \
    {*}[lmap slack $slacks { expr {$slack eq "none" ? "none" : [format %.1f $slack]} }] $worst_hold $verdict]
}

if {$placed} { lappend lines "note: placed netlists, ideal clocks and wires, no parasitics" }
if {$failures} {
  lappend lines "FAIL: flat timing, $mode at $corner, $failures of $checks checks failed"
} else {
  lappend lines "PASS: flat timing, $mode at $corner"
}
set out [open $report_path w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
