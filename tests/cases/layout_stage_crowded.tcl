# Bad input: partition logic grown by a fifth of the core
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

# Stack the added buffers on the first row, clear of the SRAM columns.
set wanted [expr {0.2 * [$core dx] * [$core dy] / $dbu / $dbu}]
set count [expr {int(ceil($wanted / $cell_area))}]
for {set i 0} {$i < $count} {incr i} {
  set inst [odb::dbInst_create $block $master case_crowded_$i]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "added $count buffers, [format %.0f [expr {$count * $cell_area}]] um2"
write_db $::env(CASE_OUT)
