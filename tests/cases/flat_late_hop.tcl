# Bad input: one lane bit between u_stage3 and u_stage4 delayed by 80 buffers
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set sender [[$block findInst u_stage3] findITerm {lane_out_count[0]}]
set receiver [[$block findInst u_stage4] findITerm {lane_in_count[0]}]
if {[$sender getNet] ne [$receiver getNet]} { error "lane_out_count\[0\] of u_stage3 does not reach u_stage4" }

# Chain the buffers into the hop, ahead of the receiving pin.
set source [$sender getNet]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set i 0} {$i < 80} {incr i} {
  set inst [odb::dbInst_create $block $buffer case_hop_delay_$i]
  [$inst findITerm A] connect $source
  set source [odb::dbNet_create $block case_hop_delay_$i]
  [$inst findITerm Y] connect $source
}
$receiver disconnect
$receiver connect $source
write_verilog $::env(CASE_OUT)
