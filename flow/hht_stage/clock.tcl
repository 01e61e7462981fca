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

# Connect each macro clock pin to the clock net of the nearest ungated flop.
proc hang_macro_clocks {} {
  foreach iterm $::hht_macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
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
    $iterm connect $leaf
  }
  utl::info FLW 562 "Hung [llength $::hht_macro_clock_pins] SRAM clock pins on the flops' leaf nets"
}
