# Bad input: every third LVT cell swapped to its SLVT twin
read_db $::env(CASE_IN)
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_L$} $name -> stem] || [string match TAPCELL* $name]} continue
  if {[incr index] % 3} continue
  set twin [$db findMaster ${stem}_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped of $index LVT cells"
write_db $::env(CASE_OUT)
