# Bad input: read clock of bank 5's SRAM delayed by 40 buffers
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set sram ""
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[5\\?\]} [$inst getName]] && [[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set sram $inst
  }
}
if {$sram eq ""} { error "no SRAM of bank 5 in $::env(CASE_IN)" }

# Chain the buffers from the read clock net to the rclk pin.
set clock_pin [$sram findITerm rclk]
set source [$clock_pin getNet]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set i 0} {$i < 40} {incr i} {
  set inst [odb::dbInst_create $block $buffer case_clock_delay_$i]
  [$inst findITerm A] connect $source
  set source [odb::dbNet_create $block case_clock_delay_$i]
  [$inst findITerm Y] connect $source
}
$clock_pin disconnect
$clock_pin connect $source
puts "clocked [$sram getName] through 40 buffers"
write_verilog $::env(CASE_OUT)
