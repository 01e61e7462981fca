# Top level clock tree setup

# clock wire estimate by direction, calibrated on the routed tree
source $::env(HHT_BLOCK_DIR)/clock_rc.tcl
source $::env(HHT_ROOT)/flow/common/clock_balance.tcl
source $::env(HHT_BLOCK_DIR)/detour.tcl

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

# Pad masters to try, from the longest delay to the shortest. A pad of one
# size only (BUFx4, about 27 ps) left the clean rebuild's partition pins
# 20 ps past the trunk's target, and on the calibrated wire estimate the
# branch rounds no longer met their spread with it, since each pad overshot.
set ::hht_trunk_pads {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# the partition pins' arrivals, earliest first, as index and time
proc hht_trunk::pin_times {branches} {
  estimate_parasitics -placement
  set times {}
  dict for {index entry} $branches {
    lappend times [list $index [hht_trunk::arrival [lindex $entry 0]]]
  }
  return [lsort -real -index 1 $times]
}

proc hht_trunk::spread {times} {
  return [expr {[lindex $times end 1] - [lindex $times 0 1]}]
}

# the sum of squared distances from the pins' mean, which padding either of
# two equally early pins lowers, where the spread alone would not change
proc hht_trunk::cost {times} {
  set values [lmap entry $times {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [tcl::mathop::+ {*}[lmap value $values {expr {($value - $mean) ** 2}}]]
}

# a pad in front of a branch's head buffer
proc hht_trunk::pad_branch {index depth master} {
  set block [ord::get_db_block]
  set head [$block findInst stage_clock_branch_${index}_0]
  set feed [[$head findITerm A] getNet]
  [$head findITerm A] disconnect
  lassign [$head getLocation] x y
  set padded [hht_trunk::buffer stage_clock_pad_${index}_$depth $master $x [expr {$y + 1080}] $feed]
  [$head findITerm A] connect $padded
  return $head
}

# Pad the earliest branch at its head until the six arrivals lie within
# 10 ps, timed with propagated clocks and only the slow corner's delays. Each
# round tries every pad master and keeps the one that brings the arrivals
# closest together (hht_trunk::cost); the rounds stop when none does.
[[$block findInst stage_clock_root] findITerm A] connect $clock_net
set_propagated_clock [get_clocks clk]
hht_trunk::wire_rc
for {set round 0} {$round < 24} {incr round} {
  set times [hht_trunk::pin_times $branches]
  set early [lindex $times 0 0]
  set spread [hht_trunk::spread $times]
  utl::info FLW 582 [format "Trunk round %d: spread %.1f ps, earliest partition pin %d" $round $spread $early]
  if {$spread <= 10} break
  lassign [dict get $branches $early] iterm depth
  set best [hht_trunk::cost $times]
  set best_master ""
  foreach master $::hht_trunk_pads {
    set head [hht_trunk::pad_branch $early $depth $master]
    set tried [hht_trunk::cost [hht_trunk::pin_times $branches]]
    hht_clock::unpad $head
    if {$tried < $best - 1} {
      set best $tried
      set best_master $master
    }
  }
  if {$best_master eq ""} {
    utl::info FLW 595 [format "Trunk: no pad brings the pins closer than a spread of %.1f ps" $spread]
    break
  }
  hht_trunk::pad_branch $early $depth $best_master
  dict set branches $early [list $iterm [expr {$depth + 1}]]
}
set times [hht_trunk::pin_times $branches]
unset_propagated_clock [get_clocks clk]
set ::hht_trunk_times $times
source $::env(HHT_BLOCK_DIR)/clock_rc.tcl

# hide the trunk from the tree builder
[[$block findInst stage_clock_root] findITerm A] disconnect
utl::info FLW 583 "Partition clock trunk built and taken off clk"

# Give each strip's registers and clock gates a root buffer of their own, so
# the builder makes one subtree a strip inside the strip instead of one tree
# over the ring of strips. post_cts.tcl delays each root to the partitions'
# insertion.
set west_edge 1e12
set east_edge 0
set north_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hht_stage"} continue
  set box [$inst getBBox]
  set west_edge [expr {min($west_edge, [$box xMin])}]
  set east_edge [expr {max($east_edge, [$box xMax])}]
  set north_edge [expr {max($north_edge, [$box yMax])}]
}
set strips {}
foreach iterm [$clock_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  if {$x < $west_edge} {
    dict lappend strips west $iterm
  } elseif {$x > $east_edge} {
    dict lappend strips east $iterm
  } elseif {$y > $north_edge} {
    dict lappend strips north $iterm
  } else {
    dict lappend strips south $iterm
  }
}
set ::hht_strip_roots {}
set tree_nets {}
set feed_y [expr {$spine_y + 2160}]
set feed_step [expr {60 * [$block getDbUnitsPerMicron]}]
set feeds 0
dict for {strip iterms} $strips {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  set root_x [expr {$sum_x / $count}]
  set root_y [expr {$sum_y / $count}]
  # The root is fed from the port by repeaters along the north strip and down
  # its own strip. Unbuffered, the feeds to the west and east roots were
  # 360 um long, and their delay read 41 to 61 ps more on placement's
  # estimate than routed, which put those strips' registers early by as much
  # (runs/top_clock_3.rst). Short spans read alike on both.
  if {$strip eq "south"} {
    utl::error FLW 590 "The south strip has clock pins, and no feed path is planned for it"
  }
  set feed $clock_net
  foreach stop [hht_detour::stops [list [list $port_x $feed_y] [list $root_x $feed_y] [list $root_x $root_y]] $feed_step] {
    lassign $stop x y
    set feed [hht_trunk::buffer strip_clock_feed_${strip}_[incr feeds] BUFx16f_ASAP7_75t_L $x $y $feed]
  }
  set net [hht_trunk::buffer strip_clock_root_$strip BUFx16f_ASAP7_75t_SL $root_x $root_y $feed]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::hht_strip_roots [$block findInst strip_clock_root_$strip]
  lappend tree_nets [$net getName]
  utl::info FLW 587 "Strip $strip: $count clock pins on their own root"
}

# Name the nets to build: the strips' roots, every gate's output and the
# register port clock. The trunk and the nets above the roots stay as built.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets " "]}"

# the partition pins' mean arrival, on the trunk's wire estimate; the other
# clock nets' estimate is set again for the steps that follow
proc hht_trunk::pin_mean {} {
  hht_trunk::wire_rc
  estimate_parasitics -placement
  set times [lmap iterm $::hht_stage_clock_pins {hht_trunk::arrival $iterm}]
  source $::env(HHT_BLOCK_DIR)/clock_rc.tcl
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# After the tree is built: hang the trunk on clk, and pad its root until the
# partition pins' mean arrival reaches the trunk's target.
proc hht_trunk::attach {} {
  set block [ord::get_db_block]
  set clock_net [$block findNet clk]
  set root [$block findInst stage_clock_root]
  [$root findITerm A] connect $clock_net
  set target $::env(HHT_TRUNK_TARGET)
  # Pad the root with the master that brings the pins' mean nearest the
  # target, until no pad brings it nearer.
  for {set depth 0} {$depth < 40} {incr depth} {
    set pin_mean [hht_trunk::pin_mean]
    utl::info FLW 584 [format "Trunk delay %d: partition pins' mean %.1f ps against %.1f ps" $depth $pin_mean $target]
    set best [expr {abs($pin_mean - $target)}]
    set best_master ""
    foreach master $::hht_trunk_pads {
      hht_clock::pad $root $master
      set tried [expr {abs([hht_trunk::pin_mean] - $target)}]
      hht_clock::unpad $root
      if {$tried < $best - 0.5} {
        set best $tried
        set best_master $master
      }
    }
    if {$best_master eq ""} break
    hht_clock::pad $root $best_master
    set root [hht_clock::parent $root]
  }
  set pin_mean [hht_trunk::pin_mean]
  set times [lmap iterm $::hht_stage_clock_pins {hht_trunk::arrival $iterm}]
  utl::info FLW 596 [format "Trunk: partition pins from %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $pin_mean]
  set ::hht_pin_mean $pin_mean

  # Keep the trunk on wide, spaced wires. M6 and M7 take the width tables'
  # next width (0.16 um), since twice the minimum breaks M7.W.3. M5 takes
  # only the spacing, since a wider M5 wire at a via leaves shapes that break
  # its rectangles-only rule.
  create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M5:M7 *2}
  foreach net [$block getNets] {
    if {[string match stage_clock_* [$net getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
}

# Delay each strip's root, and each clone that the builder made of it, until
# its latest leaf meets the partitions' insertion, then pad every earlier leaf
# of the top's own tree to it.
proc hht_trunk::attach_strips {} {
  set target [expr {$::hht_pin_mean + [hht_clock::view_insertion $::env(HHT_STAGE_VIEWS)/hht_stage_slow.lib] + $::env(HHT_PIN_SLEW_OFFSET)}]
  utl::info FLW 588 [format "Top registers' target %.1f ps" $target]
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clone_[0-9]+_)?strip_clock_root_[a-z]+$} [$inst getName]]} { lappend roots $inst }
  }
  foreach root $roots {
    set head $root
    for {set depth 0} {$depth < 40} {incr depth} {
      estimate_parasitics -placement
      set latest 0
      set count 0
      foreach leaf [hht_clock::leaves clk] {
        lassign $leaf net mean leaf_count leaf_head
        for {set inst $leaf_head} {$inst ne "" && $inst ne $root} {set inst [hht_clock::parent $inst]} {}
        if {$inst ne $root} continue
        set latest [expr {max($latest, $mean)}]
        incr count $leaf_count
      }
      utl::info FLW 589 [format "%s delay %d: %d registers, latest leaf at %.1f ps" [$root getName] $depth $count $latest]
      if {$latest + 32 <= $target + 5} {
        hht_clock::pad $head BUFx4_ASAP7_75t_L
      } elseif {$latest + 20 <= $target + 5} {
        hht_clock::pad $head BUFx2_ASAP7_75t_SL
      } else {
        break
      }
      set head [hht_clock::parent $head]
    }
  }
  set relative [expr {$target - [hht_clock::port_arrival clk]}]
  hht_clock::balance clk $relative 5 BUFx2_ASAP7_75t_SL 20 20 {BUFx4_ASAP7_75t_L 32}
}
