# Scan chains stitched again on the built clock tree

# Runs in the clock tree step (post_cts.tcl), once the tree is built and
# balanced and before hold repair. The chains stitched by location after
# global placement (scan_stitch.tcl) cross from leaf to leaf at random: in
# the partition's third routing pass 2,322 of its 4,047 hold buffers ended on
# a scan flop's SI pin and 1,238 on another buffer, nearly all on shift paths
# (runs/stage_route_3.rst, Hold buffers). Here every scan flop of one clock
# port is grouped by its leaf, the net on its clock pin, and
#   - the leaves are ordered by the position of the cell that drives them,
#     along a closed curve that starts and ends at the scan pins
#     (HHT_SCAN_LOOP: moore, a closed Hilbert curve from the middle of the
#     south edge, for the partition; ring, the angle around the die's
#     centre from the scan pins, for the top, whose flops lie in the strips
#     round the partition row);
#   - each leaf goes whole to the chain that is furthest behind on that
#     curve, so the chains advance side by side, each starts beside the
#     scan pins and ends beside them, and a leaf's flops are consecutive;
#   - inside a leaf the flops follow their nearest neighbour;
#   - chain lengths are then evened to within one flop by handing the last
#     flops of the longest chains, which lie beside the scan pins, to the end
#     of the shortest ones;
#   - as before, no chain ends on a synchronizer's first stage.
# The scan_in and scan_out paths keep their buffers, which are moved onto
# the line between the pin and the chain's new end flop. Buffers left
# driving nothing are removed. The old listing is kept as
# RESULTS_DIR/scan_chains_placed.txt and the new one replaces
# RESULTS_DIR/scan_chains.txt.

source $::env(HHT_ROOT)/flow/common/scan_lib.tcl

# Moore curve index of cell (x, y) on a 2^order grid: the closed form of the
# Hilbert curve. It starts at (m-1, 0), fills the left half going up and the
# right half coming down, and ends at (m, 0), beside its start, where m is
# half the grid. Each quarter is hht_scan::hilbert's curve turned so that it
# enters and leaves on the grid's middle line.
proc hht_scan::moore {order x y} {
  set m [expr {1 << ($order - 1)}]
  if {$x < $m} {
    set quarter [expr {$y < $m ? 0 : 1}]
    set sx [expr {$y % $m}]
    set sy [expr {$m - 1 - $x}]
  } else {
    set quarter [expr {$y >= $m ? 2 : 3}]
    set sx [expr {$m - 1 - ($y % $m)}]
    set sy [expr {$x - $m}]
  }
  return [expr {$quarter * $m * $m + [hht_scan::hilbert [expr {$order - 1}] $sx $sy]}]
}

# the output iterm that drives a net, or ""
proc hht_scan::driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# input iterms on a net, and its output ports
proc hht_scan::load_count {net} {
  set count [llength [$net getBTerms]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count -1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# a buffer or inverter that repair or the stitching may have put on a scan net
proc hht_scan::is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB)} $master]} {
    return 0
  }
  set name [$inst getName]
  foreach prefix {clkbuf clkload delaybuf clkpad_ sram_clock_buffer stage_clock_ strip_clock_} {
    if {[string match $prefix* $name]} {
      return 0
    }
  }
  return 1
}

proc hht_scan::single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return ""
  }
  return [lindex $inputs 0]
}

proc hht_scan::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hht_scan::pin_center {block name} {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hht_scan::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# place repeaters evenly on the line from a to b
proc hht_scan::spread_on_line {insts a b} {
  set count [llength $insts]
  set index 0
  foreach inst $insts {
    incr index
    set t [expr {double($index) / ($count + 1)}]
    set x [expr {int([lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0]))}]
    set y [expr {int([lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1]))}]
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# key of a position along the closed curve that starts at the scan pins
proc hht_scan::loop_key {mode die xy pin} {
  lassign $xy x y
  if {$mode eq "moore"} {
    set order 10
    set span [expr {max([$die dx], [$die dy])}]
    set cells [expr {(1 << $order) - 1}]
    set gx [expr {int(double($x - [$die xMin] + ($span - [$die dx]) / 2.0) / $span * $cells)}]
    set gy [expr {int(double($y - [$die yMin]) / $span * $cells)}]
    return [hht_scan::moore $order $gx $gy]
  }
  if {$mode eq "ring"} {
    set cx [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set cy [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set pi 3.14159265358979
    set start [expr {atan2([lindex $pin 1] - $cy, [lindex $pin 0] - $cx)}]
    set angle [expr {atan2($y - $cy, $x - $cx) - $start}]
    while {$angle < 0} {
      set angle [expr {$angle + 2 * $pi}]
    }
    return $angle
  }
  utl::error FLW 851 "HHT_SCAN_LOOP is '$mode', not moore or ring"
}

# hop count, hops that change leaf, and summed hop length (um) of a chain
proc hht_scan::chain_figures {block members in_pin out_pin} {
  set dbu [$block getDbUnitsPerMicron]
  set length 0
  set crossings 0
  set previous $in_pin
  set previous_leaf ""
  foreach inst $members {
    set xy [hht_scan::center $inst]
    set length [expr {$length + [hht_scan::distance $previous $xy]}]
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings
    }
    set previous $xy
    set previous_leaf $leaf
  }
  set length [expr {$length + [hht_scan::distance $previous $out_pin]}]
  return [list [llength $members] $crossings [format %.0f [expr {double($length) / $dbu}]]]
}

proc hht_scan::read_listing {path} {
  set block [ord::get_db_block]
  set chains {}
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split [string trim $line] " "]
    set members {}
    foreach name [lrange $fields 3 end] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 852 "$path: no instance $name"
      }
      lappend members $inst
    }
    if {[llength $members] != [lindex $fields 2]} {
      utl::error FLW 852 "$path: chain [lindex $fields 0] lists [llength $members] flops against [lindex $fields 2]"
    }
    dict set chains [lindex $fields 0] [list [lindex $fields 1] $members]
  }
  close $file
  return $chains
}

# new chains of one clock port: leaves along the curve, handed whole to the
# chain furthest behind, flops by nearest neighbour, lengths evened
proc hht_scan::order_chains {flops count mode die pin} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set driver [hht_scan::driver_iterm $leaf]
    if {$driver ne ""} {
      set xy [hht_scan::center [$driver getInst]]
    } else {
      set sx 0
      set sy 0
      foreach inst $members {
        lassign [hht_scan::center $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set xy [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    }
    lappend keyed [list [hht_scan::loop_key $mode $die $xy $pin] $leaf]
  }
  set total [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend lengths [expr {$total * ($chain + 1) / $count - $total * $chain / $count}]
    set chain_leaves($chain) {}
    set filled($chain) 0
  }
  foreach entry [lsort -real -index 0 $keyed] {
    set leaf [lindex $entry 1]
    set best 0
    for {set chain 1} {$chain < $count} {incr chain} {
      if {double($filled($chain)) / [lindex $lengths $chain] < double($filled($best)) / [lindex $lengths $best]} {
        set best $chain
      }
    }
    lappend chain_leaves($best) $leaf
    incr filled($best) [llength [dict get $leaves $leaf]]
  }
  # flops of each leaf by nearest neighbour, from the scan pins on
  for {set chain 0} {$chain < $count} {incr chain} {
    set order($chain) {}
    set here $pin
    foreach leaf $chain_leaves($chain) {
      set left [dict get $leaves $leaf]
      while {[llength $left]} {
        set best_index 0
        set best_distance -1
        set index 0
        foreach inst $left {
          set d [hht_scan::distance $here [hht_scan::center $inst]]
          if {$best_distance < 0 || $d < $best_distance} {
            set best_distance $d
            set best_index $index
          }
          incr index
        }
        set inst [lindex $left $best_index]
        set left [lreplace $left $best_index $best_index]
        lappend order($chain) $inst
        set here [hht_scan::center $inst]
      }
    }
  }
  # even the lengths: the longest chain's last flop goes to the end of the
  # shortest, until each has its length
  while 1 {
    set long -1
    set short -1
    for {set chain 0} {$chain < $count} {incr chain} {
      set excess [expr {[llength $order($chain)] - [lindex $lengths $chain]}]
      if {$excess > 0 && ($long < 0 || $excess > [llength $order($long)] - [lindex $lengths $long])} {
        set long $chain
      }
      if {$excess < 0 && ($short < 0 || $excess < [llength $order($short)] - [lindex $lengths $short])} {
        set short $chain
      }
    }
    if {$long < 0 || $short < 0} {
      break
    }
    lappend order($short) [lindex $order($long) end]
    set order($long) [lrange $order($long) 0 end-1]
  }
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set members $order($chain)
    # no chain ends on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && [string match *meta* [[lindex $members $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 853 "A chain holds only synchronizer registers"
    }
    set tail [lindex $members $last]
    lappend chains [concat [lreplace $members $last $last] [list $tail]]
  }
  return $chains
}

proc hht_scan::restitch {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set mode $::env(HHT_SCAN_LOOP)
  set listing_path $::env(RESULTS_DIR)/scan_chains.txt
  set old [hht_scan::read_listing $listing_path]
  file copy -force $listing_path $::env(RESULTS_DIR)/scan_chains_placed.txt

  set listing [open $listing_path w]
  puts $listing "# scan chains written by flow/common/scan_restitch.tcl on the built clock tree: chain bit, clock, length, flops from scan_in to scan_out"
  set orphans {}
  set restitched 0
  foreach spec $::env(HHT_SCAN_CHAINS) {
    lassign $spec clock first count
    set flops {}
    set bits {}
    set pins {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
      if {![dict exists $old $bit]} {
        utl::error FLW 854 "Chain $bit is not in $listing_path"
      }
      lassign [dict get $old $bit] old_clock members
      if {$old_clock ne $clock} {
        utl::error FLW 854 "Chain $bit is on $old_clock in $listing_path, not $clock"
      }
      set flops [concat $flops $members]
      lappend bits $bit
      lappend pins [hht_scan::pin_center $block "scan_in\[$bit\]"] [hht_scan::pin_center $block "scan_out\[$bit\]"]
    }
    set sx 0
    set sy 0
    foreach xy $pins {
      set sx [expr {$sx + [lindex $xy 0]}]
      set sy [expr {$sy + [lindex $xy 1]}]
    }
    set pin [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]

    # the scan_in net of each chain, and the point where its scan_out path
    # leaves the last flop's QN net, with the repeaters that serve only them
    foreach bit $bits {
      lassign [dict get $old $bit] old_clock members
      set in_pin [hht_scan::pin_center $block "scan_in\[$bit\]"]
      set out_pin [hht_scan::pin_center $block "scan_out\[$bit\]"]
      utl::info FLW 855 "Chain $bit before: [join [hht_scan::chain_figures $block $members $in_pin $out_pin] { }] (flops, leaf changes, hop length um)"
      set si_net [[[lindex $members 0] findITerm SI] getNet]
      if {$si_net eq "NULL"} {
        utl::error FLW 856 "Chain $bit: first flop's SI is open"
      }
      set in_net($bit) $si_net
      set in_repeaters($bit) {}
      set net $si_net
      while {[hht_scan::load_count $net] == 1} {
        set driver [hht_scan::driver_iterm $net]
        if {$driver eq "" || ![hht_scan::is_repeater [$driver getInst]]} {
          break
        }
        set input [hht_scan::single_input [$driver getInst]]
        if {$input eq ""} {
          break
        }
        set in_repeaters($bit) [linsert $in_repeaters($bit) 0 [$driver getInst]]
        set net [$input getNet]
      }
      set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
      set out_repeaters($bit) {}
      set cut ""
      while 1 {
        set driver [hht_scan::driver_iterm $net]
        if {$driver eq "" || ![hht_scan::is_repeater [$driver getInst]]} {
          break
        }
        set inst [$driver getInst]
        set input [hht_scan::single_input $inst]
        if {$input eq ""} {
          break
        }
        set out_repeaters($bit) [linsert $out_repeaters($bit) 0 $inst]
        set cut $input
        set net [$input getNet]
        set up [hht_scan::driver_iterm $net]
        if {[hht_scan::load_count $net] != 1 || $up eq "" || [string match SDF* [[[$up getInst] getMaster] getName]]} {
          break
        }
      }
      if {$cut eq ""} {
        utl::error FLW 856 "Chain $bit: scan_out\[$bit\] is not driven through a buffer"
      }
      set out_cut($bit) $cut
    }

    # take every SI off its net and the scan_out paths off the old last flops
    foreach inst $flops {
      set si [$inst findITerm SI]
      set net [$si getNet]
      $si disconnect
      if {$net ne "NULL"} {
        lappend orphans $net
      }
    }
    foreach bit $bits {
      set net [$out_cut($bit) getNet]
      $out_cut($bit) disconnect
      lappend orphans $net
    }

    # stitch the new chains
    set index 0
    foreach members [hht_scan::order_chains $flops $count $mode $die $pin] {
      set bit [lindex $bits $index]
      incr index
      set source $in_net($bit)
      foreach inst $members {
        [$inst findITerm SI] connect $source
        set qn [$inst findITerm QN]
        set source [$qn getNet]
        if {$source eq "NULL"} {
          set source [odb::dbNet_create $block "scan_qn_[$inst getName]"]
          $qn connect $source
        }
      }
      $out_cut($bit) connect $source
      set in_pin [hht_scan::pin_center $block "scan_in\[$bit\]"]
      set out_pin [hht_scan::pin_center $block "scan_out\[$bit\]"]
      hht_scan::spread_on_line $in_repeaters($bit) $in_pin [hht_scan::center [lindex $members 0]]
      hht_scan::spread_on_line $out_repeaters($bit) [hht_scan::center [lindex $members end]] $out_pin
      utl::info FLW 857 "Chain $bit after: [join [hht_scan::chain_figures $block $members $in_pin $out_pin] { }] (flops, leaf changes, hop length um), [llength $in_repeaters($bit)] scan_in and [llength $out_repeaters($bit)] scan_out repeaters moved"
      set names {}
      foreach inst $members {
        lappend names [$inst getName]
      }
      puts $listing "$bit $clock [llength $members] [join $names { }]"
      incr restitched [llength $members]
    }
  }
  close $listing

  # repeaters left driving nothing, and their input nets in turn
  set removed 0
  while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[hht_scan::load_count $net] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [hht_scan::driver_iterm $net]
    if {$driver eq ""} {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {![hht_scan::is_repeater $inst]} {
      continue
    }
    set input [hht_scan::single_input $inst]
    set up ""
    if {$input ne ""} {
      set up [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$up ne "" && $up ne "NULL"} {
      lappend orphans $up
    }
  }
  utl::info FLW 858 "Stitched $restitched scan flops again along the clock leaves; $removed repeaters left driving nothing were removed"
}
