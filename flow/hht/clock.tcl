# Top level clock tree setup

# Estimate clock wires on M5, whose resistance is well under the platform's
# default for clock nets.
set_wire_rc -clock -layer M5

# The tree builder balances the partitions' clock pins against the top's
# registers without their internal insertion, so it delays the partitions by
# hundreds of picoseconds. Drive the six partition clock pins from a trunk of
# our own instead: a spine of repeaters along the partitions' north edges,
# each partition tapped by its own branch, and the branches padded until
# their arrivals agree. The trunk is taken off clk while the tree builder
# runs, and post_cts.tcl hangs it back on clk behind enough delay to meet the
# top's registers at the partitions' mean insertion.
namespace eval hht_trunk {}

proc hht_trunk::buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc hht_trunk::arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

set block [ord::get_db_block]
set clock_net [$block findNet clk]
set ::hht_stage_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "hht_stage"} {
    lappend ::hht_stage_clock_pins $iterm
  }
}
if {[llength $::hht_stage_clock_pins] != 6} {
  utl::error FLW 581 "Expected 6 partition clock pins on clk, found [llength $::hht_stage_clock_pins]"
}
# pins sorted west to east, and the root above the clock port
set pins {}
foreach iterm $::hht_stage_clock_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pins [list $x $y $iterm]
  $iterm disconnect
}
set pins [lsort -integer -index 0 $pins]
set spine_y [expr {[lindex $pins 0 1] + 6480}]
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found port_x port_y
set root [hht_trunk::buffer stage_clock_root BUFx24_ASAP7_75t_L $port_x $spine_y ""]

# spine from the middle out, one repeater over each partition, and a branch
# buffer over each pin
set branches {}
foreach side {west east} order {{2 1 0} {3 4 5}} {
  set source $root
  foreach index $order {
    lassign [lindex $pins $index] x y iterm
    set source [hht_trunk::buffer stage_clock_spine_$index BUFx16f_ASAP7_75t_L $x $spine_y $source]
    set branch [hht_trunk::buffer stage_clock_branch_${index}_0 BUFx12f_ASAP7_75t_L $x [expr {$y + 2160}] $source]
    $iterm connect $branch
    dict set branches $index [list $iterm 1]
  }
}

# Pad the earliest branch with one more buffer at its head until the six
# arrivals lie within 12 ps, timed with propagated clocks and only the slow
# corner's delays.
[[$block findInst stage_clock_root] findITerm A] connect $clock_net
set_propagated_clock [get_clocks clk]
for {set round 0} {$round < 24} {incr round} {
  estimate_parasitics -placement
  set times {}
  dict for {index entry} $branches {
    lappend times [list $index [hht_trunk::arrival [lindex $entry 0]]]
  }
  set times [lsort -real -index 1 $times]
  lassign [lindex $times 0] early early_time
  set late_time [lindex $times end 1]
  set spread [expr {$late_time - $early_time}]
  utl::info FLW 582 [format "Trunk round %d: spread %.1f ps, earliest partition pin %d" $round $spread $early]
  if {$spread <= 12} break
  lassign [dict get $branches $early] iterm depth
  set head [$block findInst stage_clock_branch_${early}_0]
  set feed [[$head findITerm A] getNet]
  [$head findITerm A] disconnect
  lassign [$head getLocation] x y
  set padded [hht_trunk::buffer stage_clock_pad_${early}_$depth BUFx4_ASAP7_75t_L $x [expr {$y + 1080}] $feed]
  [$head findITerm A] connect $padded
  dict set branches $early [list $iterm [expr {$depth + 1}]]
}
unset_propagated_clock [get_clocks clk]
set ::hht_trunk_times $times

# hide the trunk from the tree builder
[[$block findInst stage_clock_root] findITerm A] disconnect
utl::info FLW 583 "Partition clock trunk built and taken off clk"

# After the tree is built: hang the trunk on clk, then pad its root until the
# partitions' mean insertion (their pins' arrival plus the midpoint of the
# view's internal clock latency) reaches the top registers' mean arrival.
proc hht_trunk::attach {} {
  set block [ord::get_db_block]
  set clock_net [$block findNet clk]
  set root [$block findInst stage_clock_root]
  [$root findITerm A] connect $clock_net

  # internal insertion of the partition, from its slow view
  set view [open $::env(HHT_STAGE_VIEWS)/hht_stage_slow.lib]
  set text [read $view]
  close $view
  set text [string range $text [string first {pin("clk")} $text] end]
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $kind]
    if {![regexp $pattern $text -> internal_$kind]} {
      utl::error FLW 585 "No $kind clock tree path on clk in the partition's slow view"
    }
  }
  set internal [expr {($internal_min + $internal_max) / 2}]

  # the top registers' mean arrival
  estimate_parasitics -placement
  set total 0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "hht_stage"} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set top_mean [expr {$total / $count}]

  set depth 0
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set total 0
    foreach iterm $::hht_stage_clock_pins {
      set total [expr {$total + [hht_trunk::arrival $iterm]}]
    }
    set stage_mean [expr {$total / [llength $::hht_stage_clock_pins] + $internal}]
    utl::info FLW 584 [format "Trunk delay %d: partitions' mean insertion %.1f ps, top registers' %.1f ps (%d)" $depth $stage_mean $top_mean $count]
    if {$stage_mean + 12 >= $top_mean} break
    set feed [[$root findITerm A] getNet]
    [$root findITerm A] disconnect
    lassign [$root getLocation] x y
    set delay [hht_trunk::buffer stage_clock_delay_$depth BUFx4_ASAP7_75t_L $x [expr {$y + 1080 * ($depth % 4 + 1)}] $feed]
    [$root findITerm A] connect $delay
    incr depth
  }
}

# The tree builder can reach one clock gate of a group through hundreds of
# picoseconds of repaired wire (one export entry gate at 878 ps against
# 539 ps for its fifteen siblings). Move such a gate onto the clock net of
# the sibling at its group's median arrival, and remove the buffers that no
# longer drive anything.
proc hht_trunk::retie_late_gates {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set key [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[*]}]
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    dict lappend groups $key [list $arrival $inst]
  }
  dict for {key members} $groups {
    if {[llength $members] < 3} continue
    set members [lsort -real -index 0 $members]
    lassign [lindex $members [expr {[llength $members] / 2}]] median sibling
    foreach member $members {
      lassign $member arrival inst
      if {$arrival <= $median + 40} continue
      set clock_pin [$inst findITerm CLK]
      set old_net [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect [[$sibling findITerm CLK] getNet]
      utl::info FLW 586 [format "Moved %s from %.1f ps to the clock net of %s at %.1f ps" \
        [$inst getName] $arrival [$sibling getName] $median]

      # remove the buffers left without loads
      while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {[[$driver getMaster] getName] eq "hht_stage" || [string match ICG* [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $next
      }
    }
  }
}
