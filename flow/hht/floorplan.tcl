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

# Hold each strip unit's registers in its strip. Flat synthesis names only
# the registers after their unit, and the rest of each unit's logic follows
# them. Without the fences the placer drew the export unit's count registers
# into the north strip beside the register core, so the threshold compare
# crossed the north strip twice.
set core [$block getCoreArea]
set row_east [expr {$west + $row_width}]
set row_north [expr {$south + double([$master getHeight]) / $dbu}]
set halo 5.4
proc fence {name pattern x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    utl::error FLW 534 "No registers match $pattern for the $name fence"
  }
  utl::info FLW 535 "Fence $name holds $members registers in $x0 $y0 $x1 $y1"
}
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
fence ingress_strip {^u_ingress\.} $core_x0 $core_y0 [expr {$west - $halo}] $core_y1
fence export_strip {^u_export\.} [expr {$row_east + $halo}] $core_y0 $core_x1 $core_y1
fence register_strip {^u_reg_(core|front)\.} $core_x0 [expr {$row_north + 1.08}] $core_x1 $core_y1

# swap in scan flops
source $::env(HHT_ROOT)/flow/common/scan_swap.tcl
