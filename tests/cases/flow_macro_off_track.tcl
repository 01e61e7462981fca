# Bad input: bank 0 moved 24 nm north, off the M4 tracks, and left unfixed
read_db $::env(CASE_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[0\\?\]} [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 24}]
  }
}
write_db $::env(CASE_OUT)
