# Scan chain stitching by location

# Runs after global placement. HHT_SCAN_CHAINS lists, for each clock port,
# the first scan_in / scan_out bit and the number of chains:
#   {clk 0 4}             the stage partition
#   {clk 24 3} {reg_clk 27 1}   the top's own flops
# Every scan flop is traced to its clock port through clock gates and
# buffers, so no chain mixes clocks. The flops of one clock are ordered along
# a Hilbert curve over the die and cut into chains of equal length, which
# keeps each chain's hops short. SDFH has only QN, so each hop inverts. No
# chain ends on a synchronizer's first stage (a register named *meta*).
# The chain list goes to RESULTS_DIR/scan_chains.txt.

source $::env(HHT_ROOT)/flow/common/scan_lib.tcl

proc hht_scan::stitch {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set order 10
  set span [expr {max([$die dx], [$die dy])}]

  # scan flops by clock port
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set root ""
    if {$clock_net ne "NULL"} {
      set root [hht_scan::clock_root $clock_net]
    }
    if {$root eq ""} {
      utl::error FLW 532 "Scan flop [$inst getName] has no clock port"
    }
    lassign [$inst getLocation] x y
    set gx [expr {int(double($x - [$die xMin]) / $span * ((1 << $order) - 1))}]
    set gy [expr {int(double($y - [$die yMin]) / $span * ((1 << $order) - 1))}]
    dict lappend flops $root [list [hht_scan::hilbert $order $gx $gy] $inst]
  }

  set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $listing "# scan chains written by flow/common/scan_stitch.tcl: chain bit, clock, length, flops from scan_in to scan_out"
  set stitched 0
  foreach spec $::env(HHT_SCAN_CHAINS) {
    lassign $spec clock first count
    if {![dict exists $flops $clock]} {
      utl::error FLW 533 "No scan flops on $clock"
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [dict get $flops $clock]] {
      lappend ordered [lindex $entry 1]
    }
    dict unset flops $clock
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
      set bit [expr {$first + $chain}]
      set from [expr {$total * $chain / $count}]
      set to [expr {$total * ($chain + 1) / $count - 1}]
      set members [lrange $ordered $from $to]

      # move the last register that is no synchronizer stage to the end
      set last [expr {[llength $members] - 1}]
      while {$last >= 0 && [string match *meta* [[lindex $members $last] getName]]} {
        incr last -1
      }
      if {$last < 0} {
        utl::error FLW 534 "Chain $bit holds only synchronizer registers"
      }
      set tail [lindex $members $last]
      set members [concat [lreplace $members $last $last] [list $tail]]

      # scan_in -> SI ... QN -> SI ... QN -> scan_out
      set source [hht_scan::port_net $block "scan_in\[$bit\]"]
      foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $source
        set qn [$inst findITerm QN]
        set source [$qn getNet]
        if {$source eq "NULL"} {
          set source [odb::dbNet_create $block "scan_qn_[$inst getName]"]
          $qn connect $source
        }
      }

      # The synthesized scan_out bit is a tie cell, or a buffer from one:
      # feed the port from the chain's last QN through a buffer.
      set out_net [hht_scan::port_net $block "scan_out\[$bit\]"]
      set out_driver ""
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set out_driver [$iterm getInst]
        }
      }
      if {$out_driver eq ""} {
        utl::error FLW 535 "scan_out\[$bit\] has no driver"
      }
      set driver_master [[$out_driver getMaster] getName]
      if {[string match TIE* $driver_master]} {
        set location [$out_driver getLocation]
        odb::dbInst_destroy $out_driver
        set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        set out_driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
        $out_driver setLocation {*}$location
        $out_driver setPlacementStatus PLACED
        [$out_driver findITerm Y] connect $out_net
        [$out_driver findITerm A] connect $source
      } elseif {[string match BUF* $driver_master]} {
        set tie_net [[$out_driver findITerm A] getNet]
        [$out_driver findITerm A] disconnect
        [$out_driver findITerm A] connect $source
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
          odb::dbNet_destroy $tie_net
        }
      } else {
        utl::error FLW 539 "scan_out\[$bit\] is driven by $driver_master, not a tie cell or buffer"
      }

      set names {}
      foreach inst $members {
        lappend names [$inst getName]
      }
      puts $listing "$bit $clock [llength $members] [join $names { }]"
      utl::info FLW 536 "Chain $bit on $clock: [llength $members] flops"
      incr stitched [llength $members]
    }
  }
  close $listing
  if {[dict size $flops]} {
    utl::error FLW 537 "Scan flops on clocks without chains: [dict keys $flops]"
  }
  utl::info FLW 538 "Stitched $stitched scan flops"
}

hht_scan::stitch
