# Stage partition clock tree setup

# Estimate clock wires on M5, whose resistance is well under the platform's
# default for clock nets. Global routing keeps them on M5 and M6.
set_wire_rc -clock -layer M5
source $::env(HHT_ROOT)/flow/common/clock_balance.tcl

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
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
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
