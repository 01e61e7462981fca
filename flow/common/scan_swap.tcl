# Scan flop swap

# Replace every DFFHQN flop with the SDFH scan flop of the same drive and
# name, by odb, because scan_replace crashes on this kit and swapMaster
# refuses masters with other pins. SE takes scan_en. Until the chains are
# stitched, SI takes the flop's own QN, which loads each QN with one SI pin
# as a chain will.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 521 "No scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 522 "No scan twin for $master_name"
  }

  # note the connections, then rebuild the flop under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  set scan_source [dict get $nets QN]
  if {$scan_source eq "NULL"} {
    set scan_source [dict get $nets D]
  }
  [$scan_flop findITerm SI] connect $scan_source
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 523 "Swapped $swapped flops for scan flops"
