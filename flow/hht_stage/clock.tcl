# Stage partition clock tree setup

# Estimate clock wires on M5, whose resistance is well under the platform's
# default for clock nets.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net before the tree is built, and
# note the flops that the ungated clock reaches directly. The tree builder
# would otherwise put the SRAMs on a tree of their own, clocked well ahead
# of the flops, and hold repair would pay for it. post_cts.tcl hangs each
# SRAM on the leaf net of the nearest such flop.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set ::hht_macro_clock_pins {}
set ::hht_ungated_flops {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend ::hht_macro_clock_pins $iterm
    $iterm disconnect
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend ::hht_ungated_flops $inst
  }
}
utl::info FLW 561 "Took [llength $::hht_macro_clock_pins] SRAM clock pins off clk, [llength $::hht_ungated_flops] ungated flops noted"

# Give each SRAM a clock buffer of its own, fed from the net that drives the
# leaf buffer of the nearest ungated flop, so the SRAM is clocked with that
# flop and its two clock pins load no leaf net.
proc hang_macro_clocks {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set by_macro {}
  foreach iterm $::hht_macro_clock_pins {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
  }
  set index 0
  dict for {name iterms} $by_macro {
    set macro [$block findInst $name]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach flop $::hht_ungated_flops {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    set leaf [[$best findITerm CLK] getNet]
    set feed $leaf
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed [[[$iterm getInst] findITerm A] getNet]
      }
    }

    # place the buffer just outside the macro edge that holds the pins
    set box [$macro getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set buffer_x [expr {[$box xMin] - 2000}]
    } else {
      set buffer_x [expr {[$box xMax] + 500}]
    }
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    incr index
  }
  utl::info FLW 562 "Hung [llength $::hht_macro_clock_pins] SRAM clock pins on $index buffers of their own"
}

# The tree builder delays the ungated registers' tree to meet the gated
# branches, and overshoots by a buffer or two. Remove the delay buffers at
# the root of the ungated tree, one at a time, while the ungated registers'
# mean arrival is over 15 ps later than the gated registers'.
proc trim_root_delay {} {
  set block [ord::get_db_block]
  set ungated {}
  foreach flop $::hht_ungated_flops {
    lappend ungated "[$flop getName]/CLK"
  }
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set sums {ungated 0 gated 0}
    set counts {ungated 0 gated 0}
    set ungated_names [dict create {*}[concat {*}[lmap name $ungated {list $name 1}]]]
    foreach pin [all_registers -clock_pins] {
      set name [get_full_name $pin]
      if {[string match */rclk $name] || [string match */wclk $name]} continue
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set kind [expr {[dict exists $ungated_names $name] ? "ungated" : "gated"}]
      dict set sums $kind [expr {[dict get $sums $kind] + [get_property $pin arrival_max_rise]}]
      dict incr counts $kind
    }
    set ungated_mean [expr {[dict get $sums ungated] / max(1, [dict get $counts ungated])}]
    set gated_mean [expr {[dict get $sums gated] / max(1, [dict get $counts gated])}]
    utl::info FLW 563 [format "Root delay round %d: ungated mean %.1f ps, gated mean %.1f ps" $round $ungated_mean $gated_mean]
    if {$ungated_mean - $gated_mean <= 15} break

    # the delay buffer nearest the clock port on the ungated tree's path
    set net [[[lindex $::hht_ungated_flops 0] findITerm CLK] getNet]
    set first ""
    for {set depth 0} {$depth < 40} {incr depth} {
      if {[llength [$net getBTerms]]} break
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      if {[string match delaybuf* [$driver getName]]} { set first $driver }
      set input [$driver findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {$first eq ""} break

    # move its loads to its input net and remove it
    set in_net [[$first findITerm A] getNet]
    set out_net [[$first findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $first} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    utl::info FLW 564 "Removed [$first getName] from the ungated tree's root"
    odb::dbInst_destroy $first
    odb::dbNet_destroy $out_net
  }
}
