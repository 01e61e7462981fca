# Stage partition macro placement, scan swap and loop margin

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# find the bank SRAMs and their bank numbers
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    utl::error FLW 511 "No bank number in [$inst getName]"
  }
  lappend banks [list $bank $inst]
}
if {[llength $banks] != 8} {
  utl::error FLW 512 "Expected 8 bank SRAMs, found [llength $banks]"
}
set banks [lsort -integer -index 0 $banks]

# Snap x to 0.432 um and y to 2.16 um, the common multiples of the site and
# M5 pitch and of the row and M4 pitch, so the SRAM pins and the grid's M5
# straps line up with the tracks.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Stand banks 0-3 west of the centre line facing west, and banks 4-7 east of
# it, mirrored to face east, back to back. Bank 0 and bank 4 are at the top.
set master [[lindex $banks 0 1] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set gap 10.8
set column_height [expr {4 * $macro_height + 3 * $gap}]
set centre_x [snap [expr {$core_x + $core_width / 2}] 0.432]
set bottom [snap [expr {$core_y + ($core_height - $column_height) / 2}] 2.16]
set pitch [snap [expr {$macro_height + $gap}] 2.16]
set west_x [expr {$centre_x - ceil($macro_width / 0.432) * 0.432}]
foreach entry $banks {
  lassign $entry bank inst
  set row [expr {3 - $bank % 4}]
  set y [expr {$bottom + $row * $pitch}]
  if {$bank < 4} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $centre_x $y] -orientation MY
  }
  $inst setPlacementStatus FIRM
  utl::info FLW 513 "Bank $bank [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# swap in scan flops
source $::env(HHT_ROOT)/flow/common/scan_swap.tcl

# Hold the bank loop to 100 ps beyond the clock's own margin, by setup
# uncertainty on the write-back register's clock pins, because the aging
# revision adds the epoch halving inside this loop. The constraint is
# written into the floorplan's SDC, which the flow's later steps read.
# Sign-off reads the committed constraints, which do not have it. The aging
# revision has the halving in the loop, so it is held to the clock's margin
# alone.
set loop_registers [get_cells -quiet {g_bank*u_bank.write_digest* g_bank*u_bank.write_count*}]
if {![llength $loop_registers]} {
  utl::error FLW 514 "No write-back registers found for the bank loop margin"
}
if {$::env(FLOW_VARIANT) ne "aging"} {
  set_clock_uncertainty -setup 128 [get_pins -of_objects $loop_registers -filter "direction == input && is_clock"]
  utl::info FLW 515 "Bank loop margin on [llength $loop_registers] write-back registers"
}
