# Long nets around the partition row

# The partitions hold the top's cells out of the middle of the die, and they
# route to M6, so the top crosses them only on M7 and can put no buffer over
# them. Repair buffers a long net on its Steiner tree, which goes straight
# across the row, and legalizing then pushes the buffers to the strips at its
# two ends. In the third pass four such nets from the south strip to the north
# strip (two scan inputs, a scan output and a branch of scan_en) kept one
# unbuffered span of 220 um, and routing left them at up to 529 ps of slew
# against the specification's 320 ps (runs/top_route_3.rst).
#
# Each pin pair whose both L-shaped paths cross the row, and that lies more
# than HHT_DETOUR_MIN apart, is instead buffered along the nearer strip around
# the row: a chain of repeaters, HHT_DETOUR_STEP apart, through the west or
# east strip. The far pins then hang on the chain's end.
#
# A pair on adjacent sides (a west or east strip against the north or south
# strip) has one L-shaped path through the strips and one across the row. The
# rebuilt aging top kept a 227 um span of that kind, from a repair buffer in
# the east strip to a register in the north strip, at 342.6 ps of slew
# (runs/top_route_4.rst). Such a pair more than HHT_DETOUR_MIN apart is
# buffered along its path through the strips, round the corner.

namespace eval hht_detour {
  variable count 0
}

# the row's outline: west, south, east and north edges in DBU
proc hht_detour::row_box {} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] ne "hht_stage"} continue
    set b [$inst getBBox]
    if {![llength $box]} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
        [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
  }
  return $box
}

# north, south, west, east or inside, for a point against the row
proc hht_detour::side {box x y} {
  lassign $box x0 y0 x1 y1
  if {$x <= $x0} { return west }
  if {$x >= $x1} { return east }
  if {$y >= $y1} { return north }
  if {$y <= $y0} { return south }
  return inside
}

# Both L-shaped paths between two points cross the row when the points lie
# on opposite sides of it, north against south or west against east; one of
# them does when they lie on adjacent sides.
proc hht_detour::crosses {a b} {
  set ns {north south}
  set we {west east}
  if {$a eq "inside" || $b eq "inside" || $a eq $b} { return 0 }
  return [expr {([lsearch $ns $a] >= 0) != ([lsearch $ns $b] >= 0) ||
                ($a eq "north" && $b eq "south") || ($a eq "south" && $b eq "north") ||
                ($a eq "west" && $b eq "east") || ($a eq "east" && $b eq "west")}]
}

proc hht_detour::location {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] found x y
  } else {
    lassign [$object getAvgXY] found x y
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# waypoints around the row from one point to another, in DBU
proc hht_detour::path {box from to} {
  lassign $box x0 y0 x1 y1
  lassign $from fx fy
  lassign $to tx ty
  set core [[ord::get_db_block] getCoreArea]
  set west_x [expr {([$core xMin] + $x0) / 2}]
  set east_x [expr {($x1 + [$core xMax]) / 2}]
  set south_y [expr {([$core yMin] + $y0) / 2}]
  set north_y [expr {($y1 + [$core yMax]) / 2}]
  set fs [hht_detour::side $box $fx $fy]
  set ts [hht_detour::side $box $tx $ty]
  set fns [expr {$fs eq "north" || $fs eq "south"}]
  set tns [expr {$ts eq "north" || $ts eq "south"}]
  if {$fns != $tns} {
    # adjacent sides: round the corner, down or up the west or east strip
    # and along the north or south strip
    if {$fns} {
      return [list $from [list $tx $fy] $to]
    }
    return [list $from [list $fx $ty] $to]
  }
  if {$fns} {
    # round the west or east end, whichever is shorter
    set via [expr {abs($fx - $west_x) + abs($tx - $west_x) <= abs($fx - $east_x) + abs($tx - $east_x) ? $west_x : $east_x}]
    return [list $from [list $via $fy] [list $via $ty] $to]
  }
  set via [expr {abs($fy - $south_y) + abs($ty - $south_y) <= abs($fy - $north_y) + abs($ty - $north_y) ? $south_y : $north_y}]
  return [list $from [list $fx $via] [list $tx $via] $to]
}

# points every step along a path, leaving the ends out
proc hht_detour::stops {path step} {
  set stops {}
  set carried 0
  for {set i 0} {$i < [llength $path] - 1} {incr i} {
    lassign [lindex $path $i] ax ay
    lassign [lindex $path [expr {$i + 1}]] bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    set at [expr {$step - $carried}]
    while {$at < $length} {
      set f [expr {double($at) / $length}]
      lappend stops [list [expr {round($ax + $f * ($bx - $ax))}] [expr {round($ay + $f * ($by - $ay))}]]
      set at [expr {$at + $step}]
    }
    set carried [expr {$length - ($at - $step)}]
  }
  return $stops
}

proc hht_detour::run {} {
  variable count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [hht_detour::row_box]
  set minimum [expr {$::env(HHT_DETOUR_MIN) * $dbu}]
  set step [expr {$::env(HHT_DETOUR_STEP) * $dbu}]
  set master [[ord::get_db] findMaster $::env(HHT_DETOUR_BUFFER)]
  set chains 0
  set repeaters 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    # driver and sinks with their places
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver $bterm } else { lappend sinks $bterm }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    set from [hht_detour::location $driver]
    set from_side [hht_detour::side $box {*}$from]
    set far {}
    foreach sink $sinks {
      set to [hht_detour::location $sink]
      set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$distance > $minimum && [hht_detour::crosses $from_side [hht_detour::side $box {*}$to]]} {
        lappend far $sink
      }
    }
    if {![llength $far]} continue
    # one chain for the far pins of each side; a far port keeps them in one
    set groups {}
    foreach sink $far {
      if {[string match *dbBTerm* $sink]} {
        set groups [dict create all $far]
        break
      }
      dict lappend groups [hht_detour::side $box {*}[hht_detour::location $sink]] $sink
    }
    dict for {far_side far} $groups {
      set added [hht_detour::chain $net $driver $sinks $far $box $from $step $master]
      if {$added} {
        incr chains
        incr repeaters $added
      }
    }
  }
  utl::info FLW 593 "Detoured $chains nets around the partition row with $repeaters repeaters"
}

# Buffer one net's far pins along a path around the row; returns the number
# of repeaters.
proc hht_detour::chain {net driver sinks far box from step master} {
  variable count
  set block [ord::get_db_block]
  # the far pins' centre
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign [hht_detour::location $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  set to [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  set path [hht_detour::path $box $from $to]
  set stops [hht_detour::stops $path $step]
  if {![llength $stops]} { return 0 }
  # The chain starts with a repeater beside a driving cell, so that the
  # driver's own net stays short. With the first repeater a step away, global
  # routing's repair_design tried to buffer that net ahead of the marked
  # repeater and stopped with RSZ-3006 (release build 8's top: a scan hop
  # from a register's QN, 58 um to the repeater, with a near functional load).
  if {![string match *dbBTerm* $driver]} {
    set stops [linsert $stops 0 $from]
  }
  set repeaters 0
  # The chain starts on the net and drives the far pins from its end. A far
  # port keeps its own net: the driver and the near pins then move to a new
  # net at the chain's head, and the chain's end drives the port's net.
  set far_port 0
  foreach sink $far {
    if {[string match *dbBTerm* $sink]} { set far_port 1 }
  }
  if {$far_port} {
    if {[string match *dbBTerm* $driver]} {
      utl::error FLW 591 "Net [$net getName] runs from port to port across the partition row"
    }
    set feed [odb::dbNet_create $block detour_head_[incr count]_net]
    foreach iterm [concat [list $driver] $sinks] {
      if {[lsearch -exact $far $iterm] >= 0} continue
      if {[string match *dbBTerm* $iterm]} {
        utl::error FLW 594 "Net [$net getName] has ports on both sides of the partition row"
      }
      $iterm disconnect
      $iterm connect $feed
    }
    set tail $net
  } else {
    set feed $net
    set tail ""
  }
  set last [expr {[llength $stops] - 1}]
  foreach stop $stops position [lsearch -all [lrepeat [llength $stops] 0] 0] {
    set index [incr count]
    set inst [odb::dbInst_create $block $master detour_$index]
    lassign $stop x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    if {$position == $last && $tail ne ""} {
      set feed $tail
    } else {
      set feed [odb::dbNet_create $block detour_${index}_net]
    }
    [$inst findITerm Y] connect $feed
    # Repair must keep the chain: in the first trial of the adjacent-side
    # chains, timing repair took repeaters out again (its unbuffering move)
    # and left a 226 um span at 349.5 ps of slew, and repair buffers then
    # crossed the row straight. The mark comes off after the last repair
    # (hht_detour::release), since a marked cell can't be connected to the
    # supplies or swapped.
    $inst setDoNotTouch 1
    incr repeaters
  }
  if {$tail eq ""} {
    foreach sink $far {
      $sink disconnect
      $sink connect $feed
    }
  }
  utl::info FLW 592 [format "Net %s: %d pins across or round the partition row, %d repeaters around it" \
    [$net getName] [llength $far] [llength $stops]]
  return $repeaters
}

# Take the repair mark off the repeaters, after global routing's repair.
proc hht_detour::release {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match detour_* [$inst getName]] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      incr count
    }
  }
  utl::info FLW 597 "Detour repeaters released for the later steps: $count"
}
