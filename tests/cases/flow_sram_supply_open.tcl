# Bad input: the grid's straps and vias over bank 5's SRAM removed from VDD
read_db $::env(CASE_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[5\\?\]} [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    set macro [$inst getBBox]
  }
}
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax] && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "Removed $removed VDD shapes over bank 5"
write_db $::env(CASE_OUT)
