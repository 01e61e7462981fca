# Top level pins

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Return the centre of the track nearest to a coordinate.
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Return a bus's bit names, lowest bit first.
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    if {[[ord::get_db_block] findBTerm $name] ne "NULL"} { return [list $name] }
    utl::error FLW 541 "No port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Spread pins evenly along a vertical edge on M4, centred, pipe 0 at the top.
proc place_column {pins x pitch height} {
  set top [on_track [expr {($height + ([llength $pins] - 1) * $pitch) / 2}] 0.012 0.048]
  set k 0
  foreach pin $pins {
    place_pin -pin_name $pin -layer M4 -location [list $x [expr {$top - $k * $pitch}]] -pin_size {0.24 0.024} -force_to_die_boundary
    incr k
  }
}

# Place pins along a horizontal edge on M5 from a start, one pitch apart.
proc place_row {pins x y pitch} {
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list [on_track $x 0.012 0.048] $y] -pin_size {0.024 0.24} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# descriptors on the west edge, each pipe's valid above its key
set descriptors {}
set keys [bus_bits desc_key]
set valid [bus_bits desc_valid]
set key_bits [expr {[llength $keys] / [llength $valid]}]
for {set pipe 0} {$pipe < [llength $valid]} {incr pipe} {
  lappend descriptors [lindex $valid $pipe]
  lappend descriptors {*}[lrange $keys [expr {$pipe * $key_bits}] [expr {($pipe + 1) * $key_bits - 1}]]
}
place_column $descriptors 0 0.528 $height

# export stream on the east edge
place_column [concat [bus_bits exp_valid] [bus_bits exp_ready] [bus_bits exp_data]] $width 0.768 $height

# Place clk at the middle of the north edge, above the channel between
# stages 3 and 4, so the trunk to the six partition clock pins is symmetric.
set clock_x [on_track [expr {$width / 2}] 0.012 0.048]
place_pin -pin_name clk -layer M5 -location [list $clock_x $height] -pin_size {0.024 0.24} -force_to_die_boundary
place_row [list rst_n] [expr {$clock_x - 0.768}] $height 0.384

# register port east of clk, its clock and reset first
set register_pins [list reg_clk reg_rst_n]
foreach name {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata} {
  lappend register_pins {*}[bus_bits $name]
}
place_row $register_pins [expr {$clock_x + 4.608}] $height 0.384

# scan on the south edge, centred
set scan [concat [bus_bits scan_en] [bus_bits scan_in] [bus_bits scan_out]]
place_row $scan [expr {$clock_x - ([llength $scan] - 1) * 0.384 / 2}] 0 0.384

# every pin must now be placed
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 542 "Pin [$bterm getName] has no place"
  }
}
