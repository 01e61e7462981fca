# Stage partition pins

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
    utl::error FLW 501 "No port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# list lane bits by lane: valid, digest, count
set lanes 4
set lane_in {}
set lane_out {}
foreach side {in out} {
  set valid [bus_bits lane_${side}_valid]
  set digest [bus_bits lane_${side}_digest]
  set count [bus_bits lane_${side}_count]
  set digest_bits [expr {[llength $digest] / $lanes}]
  set count_bits [expr {[llength $count] / $lanes}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set bits [list [lindex $valid $lane]]
    lappend bits {*}[lrange $digest [expr {$lane * $digest_bits}] [expr {($lane + 1) * $digest_bits - 1}]]
    lappend bits {*}[lrange $count [expr {$lane * $count_bits}] [expr {($lane + 1) * $count_bits - 1}]]
    lappend lane_$side {*}$bits
  }
}

# Place lane bit k at the same height on both edges, lane 0 at the top, so
# that a hop to the next partition runs straight across the channel.
set lane_pitch 0.768
set span [expr {([llength $lane_in] - 1) * $lane_pitch}]
set top [on_track [expr {($height + $span) / 2}] 0.012 0.048]
set k 0
foreach in_pin $lane_in out_pin $lane_out {
  set y [expr {$top - $k * $lane_pitch}]
  place_pin -pin_name $in_pin -layer M4 -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  place_pin -pin_name $out_pin -layer M4 -location [list $width $y] -pin_size {0.24 0.024} -force_to_die_boundary
  incr k
}

# Place clk at the middle of the north edge. Every partition has it at the
# same spot, so the top's tree reaches all six alike.
set clock_x [on_track [expr {$width / 2}] 0.012 0.048]
place_pin -pin_name clk -layer M5 -location [list $clock_x $height] -pin_size {0.024 0.24} -force_to_die_boundary

# place control and configuration inputs west of clk, answers east of it
set north_pitch 0.384
set inputs {}
foreach name {rst_n stage_first epoch cfg_sel cfg_valid cfg_write cfg_table cfg_clear cfg_addr cfg_wdata} {
  lappend inputs {*}[bus_bits $name]
}
set outputs {}
foreach name {cfg_done cfg_busy cfg_rdata} {
  lappend outputs {*}[bus_bits $name]
}
set x [expr {$clock_x - 2 * $north_pitch}]
foreach pin $inputs {
  place_pin -pin_name $pin -layer M5 -location [list $x $height] -pin_size {0.024 0.24} -force_to_die_boundary
  set x [expr {$x - $north_pitch}]
}
set x [expr {$clock_x + 2 * $north_pitch}]
foreach pin $outputs {
  place_pin -pin_name $pin -layer M5 -location [list $x $height] -pin_size {0.024 0.24} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# place scan pins at the middle of the south edge
set scan [concat [bus_bits scan_en] [bus_bits scan_in] [bus_bits scan_out]]
set x [expr {$clock_x - ([llength $scan] - 1) * $north_pitch / 2}]
foreach pin $scan {
  place_pin -pin_name $pin -layer M5 -location [list [on_track $x 0.012 0.048] 0] -pin_size {0.024 0.24} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# every pin must now be placed
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 502 "Pin [$bterm getName] has no place"
  }
}
