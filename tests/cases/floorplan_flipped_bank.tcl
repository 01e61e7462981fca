# Bad input: bank 5's SRAM turned to face west, into its neighbour's back
read_db $::env(CASE_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[5\\?\]} [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(CASE_OUT)
