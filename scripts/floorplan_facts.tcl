# Floorplan facts of a database, as JSON

package require json::write
read_db $::env(FACTS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

proc box {rect} {
  return [json::write array [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

# outline
set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]

# macros and hardened blocks
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  lappend macros [json::write object name [json::write string [$inst getName]] \
    master [json::write string [$master getName]] box [box [$inst getBBox]] \
    orient [json::write string [$inst getOrient]] status [json::write string [$inst getPlacementStatus]]]
}

# Sum cell area by kind, and note cells inside a macro's halo.
set halo_x [expr {round($::env(FACTS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(FACTS_HALO_Y) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set b [$inst getBBox]
    lappend blocked [list [expr {[$b xMin] - $halo_x}] [expr {[$b yMin] - $halo_y}] [expr {[$b xMax] + $halo_x}] [expr {[$b yMax] + $halo_y}]]
  }
}
set area [dict create logic 0 flop 0 physical 0 fill 0 macro 0]
set count [dict create logic 0 flop 0 scan_flop 0 plain_flop 0 physical 0 fill 0 macro 0 clock_gate 0 slvt 0 unplaced 0]
set in_halo {}
set se_open 0
set si_unstitched 0
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    dict incr count macro
    dict set area macro [expr {[dict get $area macro] + $cell_area}]
    continue
  }
  if {![$inst isPlaced]} { dict incr count unplaced }

  # Keep filler and decap cells apart, because they fill every free site once the design is routed.
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr count fill
    dict set area fill [expr {[dict get $area fill] + $cell_area}]
    continue
  }
  if {[$master isEndCap] || [string match TAPCELL* $name]} {
    dict incr count physical
    dict set area physical [expr {[dict get $area physical] + $cell_area}]
    continue
  }
  if {[string match *_ASAP7_75t_SL $name]} { dict incr count slvt }
  if {[string match ICG* $name]} { dict incr count clock_gate }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    dict incr count flop
    dict set area flop [expr {[dict get $area flop] + $cell_area}]
    if {[string match SDF* $name]} {
      dict incr count scan_flop
      set se [[$inst findITerm SE] getNet]
      if {$se eq "NULL"} { incr se_open }
      set scan_source [[$inst findITerm SI] getNet]
      if {$scan_source eq [[$inst findITerm QN] getNet] || $scan_source eq [[$inst findITerm D] getNet]} { incr si_unstitched }
    } else {
      dict incr count plain_flop
    }
  } else {
    dict incr count logic
    dict set area logic [expr {[dict get $area logic] + $cell_area}]
  }
  if {[$inst isPlaced]} {
    set b [$inst getBBox]
    foreach zone $blocked {
      lassign $zone x0 y0 x1 y1
      if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
        lappend in_halo [json::write string [$inst getName]]
        break
      }
    }
  }
}

# area of the rows
set row_area 0.0
foreach row [$block getRows] {
  set b [$row getBBox]
  set row_area [expr {$row_area + double([$b dx]) * [$b dy] / $dbu / $dbu}]
}

# rows that reach into a keep-out
set rows_in_halo 0
foreach row [$block getRows] {
  set b [$row getBBox]
  foreach zone $blocked {
    lassign $zone x0 y0 x1 y1
    if {[$b xMin] < $x1 - 1 && [$b xMax] > $x0 + 1 && [$b yMin] < $y1 - 1 && [$b yMax] > $y0 + 1} {
      incr rows_in_halo
      break
    }
  }
}

# pins
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend pins [json::write object name [json::write string [$bterm getName]] \
        net [json::write string [[$bterm getNet] getName]] \
        use [json::write string [$bterm getSigType]] \
        layer [json::write string [[$shape getTechLayer] getName]] box [box $shape]]
    }
  }
}

set out [open $::env(FACTS_JSON) w]
puts $out [json::write object die $die core $core macros [json::write array {*}$macros] \
  area [json::write object {*}[dict map {k v} $area {format %.3f $v}]] \
  count [json::write object {*}$count] \
  in_halo [json::write array {*}[lrange $in_halo 0 19]] in_halo_count [llength $in_halo] \
  rows_in_halo $rows_in_halo row_area [format %.3f $row_area] \
  scan_enable_open $se_open scan_in_unstitched $si_unstitched \
  pins [json::write array {*}$pins]]
close $out
puts "Wrote $::env(FACTS_JSON)"
