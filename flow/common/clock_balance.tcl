# Clock tree balancing

namespace eval hht_clock {
  variable pad_count 0
}

proc hht_clock::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc hht_clock::arrival {iterm} {
  return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc hht_clock::is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    return [expr {[string match fakeregfile* [$master getName]] && [string match -nocase *clk $pin]}]
  }
  if {$pin ne "CLK" || [string match ICG* [$master getName]]} { return 0 }
  return [$master isSequential]
}

# Bypass and remove the builder's balancing buffers, so that no branch is
# later than its own depth makes it.
proc hht_clock::remove_delay_buffers {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} continue
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr count
  }
  utl::info FLW 571 "Removed $count balancing buffers of the tree builder"
}

# The clock port that a clock net descends from, through buffers and gates
proc hht_clock::root_port {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [hht_clock::driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# A net's register and SRAM clock pins: {count mean}, the mean 0 with none
proc hht_clock::sink_mean {net} {
  set total 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![hht_clock::is_sink $iterm]} continue
    set total [expr {$total + [hht_clock::arrival $iterm]}]
    incr count
  }
  return [list $count [expr {$count ? $total / $count : 0}]]
}

# Leaf nets under a clock port, each with the mean arrival of its register
# clock pins
proc hht_clock::leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [hht_clock::sink_mean $net] count mean
    if {$count == 0 || [hht_clock::root_port $net] ne $port} continue
    set head [hht_clock::driver $net]
    if {$head eq ""} continue
    lappend leaves [list $net $mean $count [$head getInst]]
  }
  return $leaves
}

# Put one pad buffer in front of a clock cell (a buffer or a gate).
proc hht_clock::pad {head master} {
  variable pad_count
  set block [ord::get_db_block]
  set index [incr pad_count]
  while {[$block findInst clkpad_$index] ne "NULL"} {
    set index [incr pad_count]
  }
  set input [$head findITerm A]
  if {$input eq "NULL"} { set input [$head findITerm CLK] }
  set feed [$input getNet]
  $input disconnect
  lassign [$head getLocation] x y
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkpad_$index]
  $pad setLocation $x [expr {$y + 270}]
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $feed
  set net [odb::dbNet_create $block clkpad_${index}_net]
  $net setSigType CLOCK
  [$pad findITerm Y] connect $net
  $input connect $net
}

# The cell that drives a clock cell's input, or "" at the port
proc hht_clock::parent {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
  set driver [hht_clock::driver [$input getNet]]
  if {$driver eq ""} { return "" }
  return [$driver getInst]
}

# The latest arrival on the port's own net, where the tree starts
proc hht_clock::port_arrival {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set latest 0
  foreach iterm [$net getITerms] {
    set latest [expr {max($latest, [hht_clock::arrival $iterm])}]
  }
  return $latest
}

# Each leaf's chain of clock cells from its head up (at most 41), keyed by
# its net, and each cell's earliest and latest leaf mean: {chains lowest
# highest}
proc hht_clock::leaf_chains {leaves} {
  set chains {}
  set lowest {}
  set highest {}
  foreach leaf $leaves {
    lassign $leaf net mean count head
    set chain {}
    for {set inst $head} {$inst ne ""} {set inst [hht_clock::parent $inst]} {
      lappend chain $inst
      if {![dict exists $lowest $inst] || $mean < [dict get $lowest $inst]} { dict set lowest $inst $mean }
      if {![dict exists $highest $inst] || $mean > [dict get $highest $inst]} { dict set highest $inst $mean }
      if {[llength $chain] > 40} break
    }
    dict set chains $net $chain
  }
  return [list $chains $lowest $highest]
}

# Take out the pad that drives a clock cell's input, and reconnect the cell
# to the pad's own feed.
proc hht_clock::unpad {head} {
  set input [$head findITerm A]
  if {$input eq "NULL"} { set input [$head findITerm CLK] }
  set net [$input getNet]
  set pad [[hht_clock::driver $net] getInst]
  set feed [[$pad findITerm A] getNet]
  $input disconnect
  [$pad findITerm A] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $input connect $feed
}

# Every clock cell above the hardened partitions' clock pins (SRAMs aside),
# as a dict of cells
proc hht_clock::above_partitions {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [string match fakeregfile* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [hht_clock::driver [$iterm getNet]]
    for {set cell [expr {$driver eq "" ? "" : [$driver getInst]}]} {$cell ne ""} {set cell [hht_clock::parent $cell]} {
      dict set cells $cell 1
    }
  }
  return $cells
}

# Mark (1) or release (0) the buffers and inverters that drive clock nets,
# clock gates aside, against the flow's repairs. Returns how many changed.
proc hht_clock::keep_tree {keep} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    if {[$inst isDoNotTouch] == $keep} continue
    $inst setDoNotTouch $keep
    incr count
  }
  return $count
}

# Give a clock cell the next stronger or faster master.
proc hht_clock::swap_up {inst} {
  set name [[$inst getMaster] getName]
  set ladder {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  set gates {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
  if {[string match clkpad_* [$inst getName]]} { return 0 }
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_[LR]$} $name -> size]} {
    set next ${size}_ASAP7_75t_SL
  } elseif {[regexp {^BUF(x[0-9]+f?)_ASAP7_75t_[LR]$} $name -> size]} {
    set next BUF${size}_ASAP7_75t_SL
  } else {
    set next ""
    foreach list [list $ladder $gates] {
      set position [lsearch -exact $list $name]
      if {$position >= 0 && $position < [llength $list] - 1} {
        set next [lindex $list [expr {$position + 1}]]
      }
    }
    if {$next eq ""} { return 0 }
  }
  $inst swapMaster [[ord::get_db] findMaster $next]
  return 1
}

# Bring each leaf's registers to the target, counted from the clock port's
# own net. A leaf more than the tolerance early is padded at the highest cell
# above it whose leaves all stay inside the tolerance after one pad's step, so
# a subtree moves as one. Where a larger pad (a master and its step) still
# fits, it is used instead. A leaf more
# than the tolerance late gets a faster master at the highest cell above it
# whose leaves are all late, or else at its own head.
proc hht_clock::balance {port target tolerance master step {rounds 6} {large_pad {}} {estimate 1}} {
  for {set round 0} {$round < $rounds} {incr round} {
    if {$estimate} { estimate_parasitics -placement }
    set goal [expr {$target + [hht_clock::port_arrival $port]}]
    set leaves [hht_clock::leaves $port]
    set means [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]

    lassign [hht_clock::leaf_chains $leaves] chains lowest highest

    # pick the cells to pad and to speed up
    set pads {}
    set faster {}
    foreach leaf $leaves {
      lassign $leaf net mean count head
      if {$mean < $goal - $tolerance} {
        set pick ""
        foreach inst [dict get $chains $net] {
          if {[dict get $highest $inst] + $step > $goal + $tolerance} break
          set pick $inst
        }
        if {$pick eq ""} continue
        set pad_master $master
        foreach {large large_step} $large_pad {
          if {[dict get $highest $pick] + $large_step <= $goal + $tolerance} { set pad_master $large }
        }
        dict set pads $pick $pad_master
      } elseif {$mean > $goal + $tolerance} {
        set pick $head
        foreach inst [dict get $chains $net] {
          if {[dict get $lowest $inst] <= $goal + $tolerance} break
          set pick $inst
        }
        dict set faster $pick 1
      }
    }
    dict for {inst pad_master} $pads {
      hht_clock::pad $inst $pad_master
    }
    set swapped 0
    foreach inst [dict keys $faster] {
      incr swapped [hht_clock::swap_up $inst]
    }
    utl::info FLW 572 [format "Balance round %d: %d leaves from %.1f to %.1f ps, %d pads and %d faster cells toward %.1f ps" \
      $round [llength $leaves] [lindex $means 0] [lindex $means end] [dict size $pads] $swapped $goal]
    if {[dict size $pads] + $swapped == 0} break
  }
}

# A hardened block's internal clock insertion, the midpoint of the min and
# max clock tree paths on its clk pin in a Liberty view
proc hht_clock::view_insertion {path} {
  set view [open $path]
  set text [read $view]
  close $view
  set text [string range $text [string first {pin("clk")} $text] end]
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $kind]
    if {![regexp $pattern $text -> internal_$kind]} {
      utl::error FLW 585 "No $kind clock tree path on clk in $path"
    }
  }
  return [expr {($internal_min + $internal_max) / 2}]
}
