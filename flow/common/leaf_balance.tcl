# Routed clock leaf balancing by VT swaps (stage-balance, top-balance)

# Reads a routed level (BALANCE_ODB, the partition, or the top with
# BALANCE_LEVEL = top) with sign-off's extraction at each corner
# (BALANCE_SPEF_SLOW, BALANCE_SPEF_FAST) and reports its clock sinks' late
# arrivals at SS, the spread of its lane registers (at the top, the registers
# of the desc_ and exp_ ports) and the worst setup and hold slack. It then
# moves each clock leaf toward BALANCE_TARGET by swapping clock cells above
# it between their SLVT, LVT and (with BALANCE_RVT) RVT twins, which keep the
# footprint and the pins, so no cell moves and no wire changes, takes back
# the slowing steps that cost setup, and reports the same figures again.
# With BALANCE_OUT set it writes the swapped database there. The extraction
# is not redone here: no wire changes, only the twins' pin capacitances
# differ; the flow's final report extracts again after the step.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HHT_ROOT)/flow/common/clock_balance.tcl
read_db $::env(BALANCE_ODB)
if {[info exists ::env(BALANCE_RVT_LEF)] && $::env(BALANCE_RVT_LEF) ne ""} {
  read_lef -library $::env(BALANCE_RVT_LEF)
}
# The parasitics come before the constraints, whose port budgets count from
# the registers' mean clock arrival; the constraints are read again after
# the swaps.
read_spef -corner slow $::env(BALANCE_SPEF_SLOW)
read_spef -corner fast $::env(BALANCE_SPEF_FAST)
set ::clock_tree_built 1
proc constraints {} {
  read_sdc $::env(HHT_SDC)
  set_propagated_clock [all_clocks]
  if {!$::top_level} { set_clock_latency -source 0 [all_clocks] }
  # With BALANCE_LOOP_UNCERTAINTY (ps), the bank loop's write-back registers
  # get that setup uncertainty, as the partition's floorplan step gives them
  # in the base revision, so that the setup guard below keeps the loop's
  # margin as well.
  if {[info exists ::env(BALANCE_LOOP_UNCERTAINTY)] && $::env(BALANCE_LOOP_UNCERTAINTY) ne ""} {
    set loop_registers [get_cells -quiet {g_bank*u_bank.write_digest* g_bank*u_bank.write_count*}]
    if {![llength $loop_registers]} {
      utl::error FLW 807 "BALANCE_LOOP_UNCERTAINTY is set and no write-back registers were found"
    }
    set_clock_uncertainty -setup $::env(BALANCE_LOOP_UNCERTAINTY) \
      [get_pins -of_objects $loop_registers -filter "direction == input && is_clock"]
  }
}
# In a partition, count from the latest arrival at the cells that the clk
# net drives first, where the flat clock check reads the partition's clock
# port. At the top (BALANCE_LEVEL = top), count from the clk port as the
# constraints time it, and leave alone every cell above a partition's clock
# pin, so that only the top's own registers move.
set top_level [expr {[info exists ::env(BALANCE_LEVEL)] && $::env(BALANCE_LEVEL) eq "top"}]
constraints
proc reference {} {
  expr {$::top_level ? 0.0 : [hht_clock::port_arrival clk]}
}
set locked {}
if {$top_level} {
  set locked [hht_clock::above_partitions]
  utl::info FLW 805 "[dict size $locked] clock cells above the partitions' clock pins left alone"
}

set target [expr {[info exists ::env(BALANCE_TARGET)] ? $::env(BALANCE_TARGET) : 275.0}]
set tolerance [expr {[info exists ::env(BALANCE_TOLERANCE)] ? $::env(BALANCE_TOLERANCE) : 5.0}]
set rounds [expr {[info exists ::env(BALANCE_ROUNDS)] ? $::env(BALANCE_ROUNDS) : 12}]
set window [expr {$top_level ? {470.0 560.0} : {250.0 300.0}}]
set lane_limit 10.0

# the lane registers: first registers after lane_in_* and last before
# lane_out_*, at the top those after desc_* and before exp_*
set lane_cells {}
set in_ports [expr {$top_level ? "desc_*" : "lane_in_*"}]
set out_ports [expr {$top_level ? "exp_*" : "lane_out_*"}]
foreach pin [get_fanout -from [get_ports $in_ports] -endpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set lane_cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
foreach pin [get_fanin -to [get_ports $out_ports] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set lane_cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}

# every sink's late arrival at SS, and the figures
proc sink_times {} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
      if {![hht_clock::is_sink $iterm]} continue
      dict set times "[$inst getName]/[[$iterm getMTerm] getName]" [hht_clock::arrival $iterm]
    }
  }
  return $times
}

proc report {label} {
  set port [reference]
  set times [dict map {name time} [sink_times] { expr {$time - $port} }]
  if {![llength $::lane_cells] || ![dict size $times]} {
    utl::error FLW 803 "[dict size $::lane_cells] lane registers and [dict size $times] clock sinks found"
  }
  set values [lsort -real [dict values $times]]
  set lanes {}
  dict for {name time} $times {
    if {[dict exists $::lane_cells [string range $name 0 [expr {[string last / $name] - 1}]]]} { lappend lanes $time }
  }
  set lanes [lsort -real $lanes]
  set outside 0
  foreach time $values {
    if {$time < [lindex $::window 0] || $time > [lindex $::window 1]} { incr outside }
  }
  utl::info FLW 801 [format "%s: %d sinks %.1f to %.1f ps (%d outside %.0f to %.0f), %d lane registers %.1f to %.1f ps (spread %.1f), setup %.1f ps, hold %.1f ps" \
    $label [llength $values] [lindex $values 0] [lindex $values end] $outside {*}$::window \
    [llength $lanes] [lindex $lanes 0] [lindex $lanes end] [expr {[lindex $lanes end] - [lindex $lanes 0]}] \
    [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]]}] [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]]}]]
}

# The next VT twin of a clock cell, slower (SLVT, LVT, RVT) or faster, or
# "" where it has none. RVT is on the ladder only with BALANCE_RVT set, since
# the flow loads no RVT library.
set ladder {SL L}
if {[info exists ::env(BALANCE_RVT)] && $::env(BALANCE_RVT)} { lappend ladder R }
proc twin {inst faster} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $name -> stem vt]} { return "" }
  set position [lsearch -exact $::ladder $vt]
  if {$position < 0} { return "" }
  set next [lindex $::ladder [expr {$faster ? $position - 1 : $position + 1}]]
  if {$next eq ""} { return "" }
  set master [[ord::get_db] findMaster $stem$next]
  if {$master eq "NULL"} { return "" }
  return $master
}

report before

# Clock slew guard, first part: each leaf's slowest clock pin before any
# swap. Sign-off reads clock-pin slew at the typical corner (at most 60 ps
# on ASAP7); this session loads SS and FF only. In the kit's Liberty the
# output transition at TT of the cells that the flow's trees are built of
# (BUFx2, BUFx4, BUFx8, BUFx12f and ICGx1 to ICGx5, at SLVT, LVT and RVT)
# is at most 0.795 of that at SS over their whole tables, so a pin at most
# BALANCE_SLEW_LIMIT (default 70 ps) at SS reads at most 55.7 ps at TT from
# its driver, leaving about 4 ps for the leaf's wire. Release build 7's
# partition read 61.1 ps at TT on one leaf after this step's slowing swaps.
set slew_limit [expr {[info exists ::env(BALANCE_SLEW_LIMIT)] && $::env(BALANCE_SLEW_LIMIT) ne "" ? $::env(BALANCE_SLEW_LIMIT) : 70.0}]
# the slowest slew (ps, SS) at a leaf's clock input pins
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set slew_before {}
foreach leaf [hht_clock::leaves clk] {
  dict set slew_before [[lindex $leaf 0] getName] [leaf_slew [lindex $leaf 0]]
}
set values [lsort -real [dict values $slew_before]]
utl::info FLW 881 [format "Clock slew before the swaps: %d leaves, slowest pin %.1f ps at SS, %d leaves over %.1f ps" \
  [llength $values] [lindex $values end] [llength [lmap v $values { if {$v > $slew_limit} { set v } else continue }]] $slew_limit]

# With BALANCE_TRUNK_SHIFT (ps) at the top, first move the partitions' clock
# pins by that much with the trunk's own cells: the cells from the clk port
# to the trunk's root, which feed all six pins alike, then the spine and the
# branches, keeping a swap only where it brings the pins' mean nearer its
# target and leaves their spread within BALANCE_TRUNK_SPREAD (default 14 ps).
# The trunk stays locked for the leaf rounds, whose target moves with the
# pins' mean.
proc pin_times {} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "hht_stage"} continue
    lappend times [hht_clock::arrival [$inst findITerm clk]]
  }
  if {[llength $times] != 6} { utl::error FLW 808 "[llength $times] partition clock pins found, not 6" }
  return $times
}
proc pin_mean {} {
  set times [pin_times]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
proc pin_by_instance {} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "hht_stage"} continue
    dict set times [$inst getName] [hht_clock::arrival [$inst findITerm clk]]
  }
  return $times
}
proc pin_spread {} {
  set times [pin_times]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}
if {$top_level} { set pins_at_start [pin_by_instance] }
if {$top_level && [info exists ::env(BALANCE_TRUNK_SHIFT)] && $::env(BALANCE_TRUNK_SHIFT) ne ""} {
  set block [ord::get_db_block]
  set shift $::env(BALANCE_TRUNK_SHIFT)
  set spread_limit [expr {[info exists ::env(BALANCE_TRUNK_SPREAD)] ? $::env(BALANCE_TRUNK_SPREAD) : 14.0}]
  set pins_before [pin_mean]
  set pins_target [expr {$pins_before + $shift}]
  set spread_limit [expr {max($spread_limit, [pin_spread])}]
  set trunk {}
  for {set inst [$block findInst stage_clock_root]} {$inst ne "" && $inst ne "NULL"} {set inst [hht_clock::parent $inst]} {
    set trunk [linsert $trunk 0 $inst]
  }
  if {![llength $trunk]} { utl::error FLW 810 "No trunk root stage_clock_root found" }
  foreach index {2 3 1 4 0 5} {
    set inst [$block findInst stage_clock_spine_$index]
    if {$inst ne "NULL"} { lappend trunk $inst }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^stage_clock_(branch|pad)_} [$inst getName]]} { lappend trunk $inst }
  }
  set faster [expr {$shift < 0}]
  set trunk_swaps 0
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $trunk {
      set error [expr {abs([pin_mean] - $pins_target)}]
      if {$error <= 1.5} break
      set next [twin $inst $faster]
      if {$next eq ""} continue
      set old [$inst getMaster]
      $inst swapMaster $next
      if {abs([pin_mean] - $pins_target) < $error - 0.3 && [pin_spread] <= $spread_limit} {
        incr trunk_swaps
      } else {
        $inst swapMaster $old
      }
    }
  }
  # With BALANCE_TRUNK_TIGHT (ps), then bring the pins together: the cells
  # that serve one partition alone (its branch and pads) take VT steps
  # toward the pins' mean, the latest pin's sped up and the earliest's
  # slowed, each kept where the spread falls by more than 0.3 ps and the
  # mean stays within 1.5 ps of its target, until the spread is within
  # BALANCE_TRUNK_TIGHT or no step helps.
  set tight_swaps 0
  if {[info exists ::env(BALANCE_TRUNK_TIGHT)] && $::env(BALANCE_TRUNK_TIGHT) ne ""} {
    set own {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "hht_stage"} continue
      set driver [hht_clock::driver [[$inst findITerm clk] getNet]]
      for {set cell [$driver getInst]} {$cell ne ""} {set cell [hht_clock::parent $cell]} {
        if {![regexp {^stage_clock_(branch|pad)_} [$cell getName]]} break
        dict lappend own [$inst getName] $cell
      }
    }
    for {set step 0} {$step < 24 && [pin_spread] > $::env(BALANCE_TRUNK_TIGHT)} {incr step} {
      set pins [pin_by_instance]
      set mean [pin_mean]
      # partitions from the farthest from the mean
      set order [lsort -real -decreasing -index 1 [lmap {name time} $pins { list $name [expr {abs($time - $mean)}] }]]
      set kept 0
      foreach entry $order {
        set name [lindex $entry 0]
        if {![dict exists $own $name]} continue
        set faster [expr {[dict get $pins $name] > $mean}]
        foreach inst [dict get $own $name] {
          set next [twin $inst $faster]
          if {$next eq ""} continue
          set spread [pin_spread]
          set old [$inst getMaster]
          $inst swapMaster $next
          if {[pin_spread] < $spread - 0.3 && abs([pin_mean] - $pins_target) <= 1.5} {
            set kept 1
            break
          }
          $inst swapMaster $old
        }
        if {$kept} break
      }
      if {!$kept} break
      incr tight_swaps
    }
    utl::info FLW 818 [format "Trunk: partition pins brought within %.1f ps (asked %s), %d swaps" \
      [pin_spread] $::env(BALANCE_TRUNK_TIGHT) $tight_swaps]
  }
  foreach inst $trunk { dict set locked $inst 1 }
  set moved [expr {[pin_mean] - $pins_before}]
  utl::info FLW 809 [format "Trunk: partition pins' mean %.1f to %.1f ps (asked %.1f), spread %.1f ps, %d swaps; leaf target %.1f to %.1f ps" \
    $pins_before [pin_mean] $pins_target [pin_spread] $trunk_swaps $target [expr {$target + $moved}]]
  set target [expr {$target + $moved}]
}

# Hop windows at the top (BALANCE_HOPS = "lo1 hi1 lo6 hi6", ps: the flat
# check's earliest and latest lane registers of u_stage1 and u_stage6 before
# this step). The tight groups hold the ingress registers that feed
# u_stage1's lane_in_ pins with that partition's lane registers, and the
# export registers fed by u_stage6's lane_out_ pins with that one's, within
# BALANCE_HOP_LIMIT (10) ps. Each partition's lanes have their own mean,
# which follows its clock pin, so a leaf that clocks such a register is
# balanced into its group's own window, moved by the trunk step's shift of
# that partition's pin and narrowed by BALANCE_HOP_MARGIN (1.5) ps at each
# end for the spread of a leaf's sinks, instead of to the common target.
# The rounds below compare each leaf's mean plus its offset (the common
# target less its window's middle) with the common target, and a hop leaf's
# tolerance is at most half its window.
set offsets {}
set tolerances {}
set hop_groups {}
if {$top_level && [info exists ::env(BALANCE_HOPS)] && $::env(BALANCE_HOPS) ne ""} {
  if {[llength $::env(BALANCE_HOPS)] != 4} {
    utl::error FLW 811 "BALANCE_HOPS is \"$::env(BALANCE_HOPS)\", not four times"
  }
  lassign $::env(BALANCE_HOPS) low1 high1 low6 high6
  set hop_limit [expr {[info exists ::env(BALANCE_HOP_LIMIT)] ? $::env(BALANCE_HOP_LIMIT) : 10.0}]
  set hop_margin [expr {[info exists ::env(BALANCE_HOP_MARGIN)] ? $::env(BALANCE_HOP_MARGIN) : 1.5}]
  set pins_now [pin_by_instance]
  foreach {group stage low high search} [list \
      ingress u_stage1 $low1 $high1 {get_fanin -to [get_pins u_stage1/lane_in_*] -startpoints_only -flat} \
      export u_stage6 $low6 $high6 {get_fanout -from [get_pins u_stage6/lane_out_*] -endpoints_only -flat}] {
    if {![dict exists $pins_now $stage]} { utl::error FLW 812 "No partition $stage for the $group hop" }
    set moved [expr {[dict get $pins_now $stage] - [dict get $pins_at_start $stage]}]
    set lower [expr {$high + $moved - $hop_limit + $hop_margin}]
    set upper [expr {$low + $moved + $hop_limit - $hop_margin}]
    if {$upper < $lower} { utl::error FLW 813 [format "The %s hop's window is empty (%.1f to %.1f ps)" $group $lower $upper] }
    set cells {}
    foreach pin [eval $search] {
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || ![hht_clock::is_sink $clock_pin]} continue
      dict set cells [$inst getName] 1
    }
    if {![dict size $cells]} { utl::error FLW 814 "No register found on the $group hop" }
    dict set hop_groups $group [list $lower $upper $cells]
    set leaf_count 0
    foreach leaf [hht_clock::leaves clk] {
      set net [lindex $leaf 0]
      foreach iterm [$net getITerms] {
        if {![hht_clock::is_sink $iterm] || ![dict exists $cells [[$iterm getInst] getName]]} continue
        dict set offsets [$net getName] [expr {$target - ($lower + $upper) / 2.0}]
        dict set tolerances [$net getName] [expr {min($tolerance, ($upper - $lower) / 2.0)}]
        incr leaf_count
        break
      }
    }
    utl::info FLW 815 [format "Hop %s: %d registers on %d leaves, window %.1f to %.1f ps (%s lanes %.1f to %.1f, pin moved %.1f ps)" \
      $group [dict size $cells] $leaf_count $lower $upper $stage $low $high $moved]
  }
}
# each hop group's registers, late arrivals at SS
proc report_hops {label} {
  dict for {group entry} $::hop_groups {
    lassign $entry lower upper cells
    set times {}
    foreach name [dict keys $cells] {
      set inst [[ord::get_db_block] findInst $name]
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} continue
      lappend times [hht_clock::arrival $iterm]
    }
    set times [lsort -real $times]
    utl::info FLW 816 [format "%s: hop %s, %d registers %.1f to %.1f ps, window %.1f to %.1f ps" \
      $label $group [llength $times] [lindex $times 0] [lindex $times end] $lower $upper]
  }
}
report_hops before
proc leaf_offset {net} {
  set name [$net getName]
  expr {[dict exists $::offsets $name] ? [dict get $::offsets $name] : 0.0}
}
proc leaf_tolerance {net} {
  set name [$net getName]
  expr {[dict exists $::tolerances $name] ? [dict get $::tolerances $name] : $::tolerance}
}
# A hop leaf is judged by its earliest and latest hop register, not by its
# mean: in release build 6's aging top every export leaf's mean lay in its
# window, while 20 export registers on leaves near the window's low end,
# whose sinks spread up to 4.5 ps below their leaf's mean, came up to 3.7 ps
# before it (runs/release_6.rst). Its value in the rounds is the common
# target when both lie in the window, and otherwise lies past the target's
# band by as much as the earliest register is before the window (or the
# latest after it); a leaf whose registers spread wider than its window
# stays where it is.
set hop_windows {}
dict for {group entry} $hop_groups {
  lassign $entry lower upper cells
  foreach leaf [hht_clock::leaves clk] {
    set net [lindex $leaf 0]
    set members {}
    foreach iterm [$net getITerms] {
      if {[hht_clock::is_sink $iterm] && [dict exists $cells [[$iterm getInst] getName]]} {
        lappend members $iterm
      }
    }
    if {[llength $members]} {
      dict set hop_windows [$net getName] [list $lower $upper $members]
    }
  }
}
proc hop_extent {net} {
  lassign [dict get $::hop_windows [$net getName]] lower upper members
  set port [reference]
  set times [lmap iterm $members { expr {[hht_clock::arrival $iterm] - $port} }]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $lower $upper
}
# a leaf's value against the common target: its mean (less the reference
# register) plus its offset, or a hop leaf's value from its extent
proc leaf_value {net mean} {
  if {![dict exists $::hop_windows [$net getName]]} {
    return [expr {$mean + [leaf_offset $net]}]
  }
  lassign [hop_extent $net] early late lower upper
  set band [leaf_tolerance $net]
  if {$early < $lower && $late <= $upper} {
    return [expr {$::target - $band - ($lower - $early)}]
  }
  if {$late > $upper && $early >= $lower} {
    return [expr {$::target + $band + ($late - $upper)}]
  }
  return $::target
}

# each cell's VT steps so far, at most BALANCE_MOVES (default 1)
set swapped {}
set slowed {}
set move_limit [expr {[info exists ::env(BALANCE_MOVES)] ? $::env(BALANCE_MOVES) : 1}]
proc moves {inst} {
  expr {[dict exists $::swapped $inst] ? [dict get $::swapped $inst] : 0}
}
for {set round 0} {$round < $rounds} {incr round} {
  set port [reference]
  set leaves [lmap leaf [hht_clock::leaves clk] {
    lreplace $leaf 1 1 [leaf_value [lindex $leaf 0] [expr {[lindex $leaf 1] - $port}]]
  }]
  # each clock cell's earliest and latest leaf, and each leaf's chain from
  # the top down
  lassign [hht_clock::leaf_chains $leaves] chains lowest highest
  set chains [dict map {net chain} $chains { lreverse $chain }]
  # an early leaf slows the highest cell above it whose latest leaf stays
  # under the target's top, a late one speeds up the highest cell whose
  # earliest leaf is late; a cell moves a step a round
  set picks {}
  foreach leaf $leaves {
    lassign $leaf net mean count head
    set leaf_tolerance [leaf_tolerance $net]
    if {$mean < $target - $leaf_tolerance} {
      foreach inst [dict get $chains $net] {
        if {[moves $inst] >= $::move_limit || [dict exists $locked $inst]} continue
        if {[dict get $highest $inst] > $target} continue
        if {[twin $inst 0] eq ""} continue
        dict set picks $inst 0
        break
      }
    } elseif {$mean > $target + $leaf_tolerance} {
      foreach inst [dict get $chains $net] {
        if {[moves $inst] >= $::move_limit || [dict exists $locked $inst]} continue
        if {[dict get $lowest $inst] < $target} continue
        if {[twin $inst 1] eq ""} continue
        dict set picks $inst 1
        break
      }
    }
  }
  if {![dict size $picks]} break
  dict for {inst faster} $picks {
    $inst swapMaster [twin $inst $faster]
    dict incr swapped $inst
    dict incr slowed $inst [expr {$faster ? -1 : 1}]
  }
  set means [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
  # (a hop leaf's mean counted with its offset)
  utl::info FLW 802 [format "Round %d: %d leaves %.1f to %.1f ps before it, %d cells swapped (%d slower, %d faster)" \
    $round [llength $leaves] [lindex $means 0] [lindex $means end] [dict size $picks] \
    [llength [lsearch -all [dict values $picks] 0]] [llength [lsearch -all [dict values $picks] 1]]]
}

# Hop trim: the rounds move the highest cell that serves only early (or only
# late) leaves, a whole VT step at once, and a clock gate's step can carry
# some of its leaves past the band while others stay short of it. While a
# hop leaf lies outside its band (its window's middle plus or minus its
# tolerance), try one step on each cell above it, from the leaf up to the
# first cell left alone, in the direction it needs, time it, and keep the
# step only where the leaves under that cell come nearer their bands in sum
# (by BALANCE_TRIM_GAIN, 0.2 ps), the first such cell a leaf. Where a step
# alone does not, it is tried once more with a step the other way on the
# head cell of each other leaf that it carries past its band, where that
# head serves that leaf alone. The sum falls with each kept step, so the
# passes end.
proc leaf_mean {net} {
  expr {[lindex [hht_clock::sink_mean $net] 1] - [reference]}
}
proc leaf_error {net} {
  if {[dict exists $::hop_windows [$net getName]]} {
    lassign [hop_extent $net] early late lower upper
    return [expr {max(0.0, $lower - $early) + max(0.0, $late - $upper)}]
  }
  set mean [expr {[leaf_mean $net] + [leaf_offset $net]}]
  expr {max(0.0, abs($mean - $::target) - [leaf_tolerance $net])}
}
if {[dict size $offsets]} {
  set trim_gain [expr {[info exists ::env(BALANCE_TRIM_GAIN)] ? $::env(BALANCE_TRIM_GAIN) : 0.2}]
  set trim_steps 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set leaves [hht_clock::leaves clk]
    # each cell's leaves, and each leaf's chain from its head up
    set below {}
    set chains {}
    foreach leaf $leaves {
      set net [lindex $leaf 0]
      set chain {}
      for {set inst [lindex $leaf 3]} {$inst ne ""} {set inst [hht_clock::parent $inst]} {
        lappend chain $inst
        dict lappend below $inst $net
        if {[llength $chain] > 40} break
      }
      dict set chains $net $chain
    }
    set kept 0
    foreach leaf $leaves {
      set net [lindex $leaf 0]
      if {![dict exists $offsets [$net getName]]} continue
      set mean [leaf_value $net [leaf_mean $net]]
      if {[leaf_error $net] <= 0 || $mean == $target} continue
      set faster [expr {$mean > $target}]
      foreach inst [dict get $chains $net] {
        if {[dict exists $locked $inst]} break
        set next [twin $inst $faster]
        if {$next eq ""} continue
        set nets [dict get $below $inst]
        set before [tcl::mathop::+ 0.0 {*}[lmap other $nets { leaf_error $other }]]
        set old [$inst getMaster]
        $inst swapMaster $next
        set after [tcl::mathop::+ 0.0 {*}[lmap other $nets { leaf_error $other }]]
        # Where the step carries other leaves under that cell past their
        # band the other way, try it with a step back on each such leaf's
        # own head cell.
        set compensated {}
        if {$after >= $before - $trim_gain} {
          foreach other $nets {
            if {$other eq $net || [leaf_error $other] <= 0} continue
            set other_mean [leaf_value $other [leaf_mean $other]]
            if {($other_mean > $target) == $faster} continue
            set head [lindex [dict get $chains $other] 0]
            if {$head eq $inst || [llength [dict get $below $head]] != 1} continue
            set back [twin $head [expr {!$faster}]]
            if {$back eq ""} continue
            lappend compensated [list $head [$head getMaster]]
            $head swapMaster $back
          }
          if {[llength $compensated]} {
            set after [tcl::mathop::+ 0.0 {*}[lmap other $nets { leaf_error $other }]]
          }
        }
        if {$after < $before - $trim_gain} {
          dict incr swapped $inst
          dict incr slowed $inst [expr {$faster ? -1 : 1}]
          foreach entry $compensated {
            set head [lindex $entry 0]
            dict incr swapped $head
            dict incr slowed $head [expr {$faster ? 1 : -1}]
          }
          incr kept
          break
        }
        foreach entry $compensated { [lindex $entry 0] swapMaster [lindex $entry 1] }
        $inst swapMaster $old
      }
    }
    incr trim_steps $kept
    if {!$kept} break
  }
  utl::info FLW 817 "Hop trim: $trim_steps steps kept in $pass passes"
}
# Clock slew guard, second part: while a leaf's slowest clock pin lies
# over BALANCE_SLEW_LIMIT and more than 0.5 ps over its reading before the
# swaps, take back the slowing step nearest the leaf and keep that cell from
# moving again. A leaf that was over the limit before the step is held to
# its own reading. Each pass takes back one step on each such leaf.
set slew_taken 0
for {set pass 0} {$pass < 12} {incr pass} {
  set over {}
  foreach leaf [hht_clock::leaves clk] {
    lassign $leaf net mean count head
    set slew [leaf_slew $net]
    set before [expr {[dict exists $slew_before [$net getName]] ? [dict get $slew_before [$net getName]] : 0.0}]
    if {$slew > max($slew_limit, $before + 0.5)} { lappend over [list $net $head $slew $before] }
  }
  if {![llength $over]} break
  set taken 0
  foreach entry $over {
    lassign $entry net head slew before
    for {set inst $head} {$inst ne ""} {set inst [hht_clock::parent $inst]} {
      if {![dict exists $slowed $inst] || [dict get $slowed $inst] <= 0} continue
      $inst swapMaster [twin $inst 1]
      dict incr slowed $inst -1
      dict set locked $inst 1
      incr taken
      break
    }
  }
  incr slew_taken $taken
  if {!$taken} break
}
foreach leaf [hht_clock::leaves clk] {
  set net [lindex $leaf 0]
  set slew [leaf_slew $net]
  set before [expr {[dict exists $slew_before [$net getName]] ? [dict get $slew_before [$net getName]] : 0.0}]
  if {$slew > max($slew_limit, $before + 0.5)} {
    utl::warn FLW 883 [format "leaf %s stays at %.1f ps of clock slew at SS (%.1f before the swaps, limit %.1f): no slowing step above it to take back" \
      [$net getName] $slew $before $slew_limit]
  }
}
set values [lsort -real [lmap leaf [hht_clock::leaves clk] { leaf_slew [lindex $leaf 0] }]]
utl::info FLW 882 [format "Clock slew guard: %d slowing steps taken back; slowest leaf pin %.1f ps at SS" $slew_taken [lindex $values end]]

constraints
# Setup guard: while a path misses setup and its launching register's clock
# was slowed, take back the slowing step nearest that register, and keep
# that cell from moving again. Each round takes one step back, on the worst
# missing path that has one (a path from a port has none), and the rounds
# end when no missing path has.
set capture_guard [expr {[info exists ::env(BALANCE_CAPTURE_GUARD)] && $::env(BALANCE_CAPTURE_GUARD)}]
# the cell that drives a register's or an SRAM's clock pin, or ""
proc guard_clock_driver {cell} {
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "CLOCK" || ![hht_clock::is_sink $iterm]} continue
    return [hht_clock::driver [$iterm getNet]]
  }
  return ""
}
# take back one step of the given direction (1 slowed, -1 sped up) above a
# register's or SRAM's clock pin; 1 when one was taken
proc take_back {cell direction} {
  if {$::capture_guard} {
    set driver [guard_clock_driver $cell]
  } else {
    # as release build 3 ran it: a register's CLK pin only
    set clock_pin [$cell findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return 0 }
    set driver [hht_clock::driver [$clock_pin getNet]]
  }
  for {set inst [expr {$driver eq "" ? "" : [$driver getInst]}]} {$inst ne ""} {set inst [hht_clock::parent $inst]} {
    if {![dict exists $::slowed $inst] || [dict get $::slowed $inst] * $direction <= 0} continue
    $inst swapMaster [twin $inst [expr {$direction > 0}]]
    dict incr ::slowed $inst [expr {-$direction}]
    dict set ::locked $inst 1
    return 1
  }
  return 0
}
set guard 0
for {set step 0} {$step < ($capture_guard ? 60 : 40)} {incr step} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0} break
  set taken 0
  # Without BALANCE_CAPTURE_GUARD, only the worst path, as release build 3
  # ran it.
  if {$capture_guard} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
  } else {
    set paths {}
    foreach candidate [find_timing_paths -path_delay max -group_path_count 1] {
      if {$paths eq "" || [get_property $candidate slack] < [get_property $paths slack]} { set paths $candidate }
    }
  }
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {!$capture_guard && [get_property $start is_port]} break
    if {![get_property $start is_port] && [take_back [sta::sta_to_db_inst [get_cells -of_objects $start]] 1]} {
      set taken 1
      break
    }
    # With BALANCE_CAPTURE_GUARD, the capturing register's clock, whose
    # speeding steps are taken back.
    if {$capture_guard && ![get_property $end is_port] && [take_back [sta::sta_to_db_inst [get_cells -of_objects $end]] -1]} {
      set taken 1
      break
    }
  }
  if {!$taken} break
  incr guard
}
utl::info FLW 806 "Setup guard: $guard slowing steps taken back"

constraints
report after
report_hops after
report_checks -path_delay max -group_path_count 6 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format end
# the latest and earliest leaves, with the cells above them
set port [reference]
set leaves [lsort -real -index 1 [lmap leaf [hht_clock::leaves clk] { lreplace $leaf 1 1 [expr {[lindex $leaf 1] - $port}] }]]
foreach leaf [concat [lrange $leaves 0 2] [lrange $leaves end-4 end]] {
  lassign $leaf net mean count head
  set chain {}
  for {set inst $head} {$inst ne ""} {set inst [hht_clock::parent $inst]} {
    lappend chain "[$inst getName]:[regsub {_ASAP7_75t} [[$inst getMaster] getName] {}]"
  }
  utl::info FLW 804 [format "leaf %s, %d sinks at %.1f ps: %s" [$net getName] $count $mean [join [lreverse $chain] " > "]]
}
if {[info exists ::env(BALANCE_OUT)] && $::env(BALANCE_OUT) ne ""} {
  write_db $::env(BALANCE_OUT)
}
