# Top level partition placement and scan swap

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]

# find the stage partitions and their stage numbers
set stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hht_stage"} continue
  if {![regexp {u_stage([0-9]+)$} [$inst getName] -> stage]} {
    utl::error FLW 531 "No stage number in [$inst getName]"
  }
  lappend stages [list $stage $inst]
}
set stages [lsort -integer -index 0 $stages]
if {![llength $stages]} {
  utl::error FLW 532 "No stage partitions"
}

# Stand the partitions in one row, west to east in stage order, centred
# between the west and east strips and on the south strip. Every pitch is a
# multiple of 0.432 um, so the partitions' pins stay on the top's tracks.
set master [[lindex $stages 0 1] getMaster]
set stage_width [expr {double([$master getWidth]) / $dbu}]
set channel 10.8
set south 12.096
set count [llength $stages]
set row_width [expr {$count * $stage_width + ($count - 1) * $channel}]
set west [expr {round(($die_width - $row_width) / 2 / 0.432) * 0.432}]
set x $west
foreach entry $stages {
  lassign $entry stage inst
  place_macro -macro_name [$inst getName] -location [list $x $south] -orientation R0
  $inst setPlacementStatus FIRM
  utl::info FLW 533 "Stage $stage [$inst getName] at [$inst getLocation]"
  set x [expr {$x + $stage_width + $channel}]
}

# swap in scan flops
source $::env(HHT_ROOT)/flow/common/scan_swap.tcl
