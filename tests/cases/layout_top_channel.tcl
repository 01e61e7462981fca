# Bad input: partitions 4 to 6 moved 2 um east, widening one channel to 12.8 um
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set shift [expr {2 * [$block getDbUnitsPerMicron]}]
foreach stage {u_stage4 u_stage5 u_stage6} {
  set inst [$block findInst $stage]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus FIRM
}
write_db $::env(CASE_OUT)
