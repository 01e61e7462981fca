# Bad input: one lane input register clocked through 8 buffers
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
  if {[regexp {^g_lane_in\\?\[1\\?\]\.input_digest\\?\[3\\?\]} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set register $inst
  }
}
if {$register eq ""} { error "no register g_lane_in\[1\].input_digest\[3\] in $::env(CASE_IN)" }

# Chain the buffers from the register's clock net to its CLK pin.
set clock_pin [$register findITerm CLK]
set source [$clock_pin getNet]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set i 0} {$i < 8} {incr i} {
  set inst [odb::dbInst_create $block $buffer case_lane_delay_$i]
  [$inst findITerm A] connect $source
  set source [odb::dbNet_create $block case_lane_delay_$i]
  [$inst findITerm Y] connect $source
}
$clock_pin disconnect
$clock_pin connect $source
puts "clocked [$register getName] through 8 buffers"
write_verilog $::env(CASE_OUT)
