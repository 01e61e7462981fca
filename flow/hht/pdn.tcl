# Top level power grid

# connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# find the partitions' middles and their long M6 supply bars
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set middles {}
set bars {VDD {} VSS {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hht_stage"} continue
  set box [$inst getBBox]
  lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  foreach iterm [$inst getITerms] {
    set net [[$iterm getMTerm] getName]
    if {![dict exists $bars $net]} continue
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      if {2 * [$rect dx] < [$box getDX]} continue
      dict lappend bars $net [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]
    }
  }
}
set middles [lsort -real $middles]
if {[llength $middles] < 2} {
  utl::error FLW 611 "Found [llength $middles] stage partitions for the grid"
}

# check that the partitions stand at one pitch
set stage_pitch [expr {[lindex $middles 1] - [lindex $middles 0]}]
foreach middle $middles {
  set steps [expr {($middle - [lindex $middles 0]) / $stage_pitch}]
  if {abs($steps - round($steps)) * $stage_pitch > 0.01} {
    utl::error FLW 613 "Partition middle at [format %.3f $middle] um is off the partitions' pitch of [format %.3f $stage_pitch] um"
  }
}

# find the lowest pair of bars and the bars' pitch
set vss_bars [lsort -real -unique [dict get $bars VSS]]
set vdd_bars [lsort -real -unique [dict get $bars VDD]]
set bar_pitch [format %.3f [expr {[lindex $vss_bars 1] - [lindex $vss_bars 0]}]]
set bar_middle [expr {([lindex $vss_bars 0] + [lindex $vdd_bars 0]) / 2}]

# Return the offset of a pair's first (VSS) strap from the core's edge, so
# that the pair is centred on the given line.
proc pair_offset {line width spacing pitch edge} {
  set offset [expr {fmod($line - ($width + $spacing) / 2 - $edge, $pitch)}]
  return [format %.3f [expr {$offset < 0 ? $offset + $pitch : $offset}]]
}

# Build the strips' grid from M1 and M2 rails and M5 and M6 straps, and the
# die's grid from M7, M8 and M9 straps. M9 carries the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Stand a VSS and VDD pair of M7 straps over the middle of every partition,
# because sign-off draws a partition's current from the middle of each of
# its M6 bars. The pitch is an eighth of the partitions' pitch, so every
# partition sees the same straps.
set m7_pitch [format %.3f [expr {$stage_pitch / 8}]]
set m7_offset [pair_offset [lindex $middles 0] 0.544 0.072 $m7_pitch $core_x]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch $m7_pitch -offset $m7_offset -starts_with GROUND

# Lay an M8 pair over each pair of partition bars. The M8 and M9 straps of a
# pair stand 1 um apart, the deck's spacing beside edges of 1 um or more
# (M8.S.8, M9.S.8).
set m8_offset [pair_offset $bar_middle 1.6 1.0 $bar_pitch $core_y]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $bar_pitch -offset $m8_offset -starts_with GROUND

# stand an M9 pair over every partition's middle
set m9_pitch [format %.3f [expr {$stage_pitch / 4}]]
set m9_offset [pair_offset [lindex $middles 0] 1.6 1.0 $m9_pitch $core_x]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset -starts_with GROUND
utl::info FLW 612 "Straps over partitions at [format %.3f $stage_pitch] um: M7 pitch $m7_pitch offset $m7_offset, M8 pitch $bar_pitch offset $m8_offset, M9 pitch $m9_pitch offset $m9_offset"

# join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias from M6 up use a wider cut pitch than pdngen's default, which breaks
# the deck's V6 spacing (M6 to M7) and the GDS check (M8 to M9).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach each partition's M6 supply pins from the M7 straps above it. The
# halo is 0.54 um on the north side, because the north strip's first row has
# its VDD rail 1.134 um above the partitions, and a 1.08 um halo kept the M5
# straps off that rail.
define_pdn_grid -name stage -voltage_domains CORE -macro -cells hht_stage -halo {1.08 1.08 1.08 0.54} -grid_over_pg_pins
add_pdn_connect -grid stage -layers {M6 M7} -cut_pitch 0.078
