# Bad input: top strips filled to about 70% of their rows
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

# Sum the row area and put the added buffers on the first row.
set rows [$block getRows]
set row_area 0.0
foreach row $rows {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set origin [[lindex $rows 0] getBBox]
set count [expr {int(ceil(0.7 * $row_area / $cell_area))}]
for {set i 0} {$i < $count} {incr i} {
  set inst [odb::dbInst_create $block $master case_crowded_$i]
  $inst setLocation [$origin xMin] [$origin yMin]
  $inst setPlacementStatus PLACED
}
puts "added $count buffers, [format %.0f [expr {$count * $cell_area}]] um2 on [format %.0f $row_area] um2 of rows"
write_db $::env(CASE_OUT)
