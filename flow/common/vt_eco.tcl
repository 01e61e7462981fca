# Slew and hold ECO on a routed database by threshold-voltage swaps

# Reads the routed database ECO_ODB with the flow's extracted parasitics
# ECO_SPEF and the functional constraints, and lists every pin whose slew at
# the slow corner is within ECO_SLEW_MARGIN ps of its limit or over it. The
# cell driving each such pin is swapped to its SLVT twin, which has the same
# footprint and pins, so no cell moves and no wire changes; only the GDS is
# written again. A pin that no swap can bring below the margin is reported,
# and so is one that stays over the limit itself, for sign-off to judge.
#
# Where ECO_SETUP_MARGIN is set, each endpoint whose setup slack lies under
# that many ps gets the combinational cells of its worst path, and the clock
# gate whose enable it is, swapped to SLVT, one at a time, while hold allows.
# An endpoint still under zero then gets its capture clock later, by SLVT
# clock cells above it swapped to LVT, while hold and the other endpoints
# allow.
#
# Where ECO_HOLD_MARGIN is set, each endpoint whose hold slack at any corner
# lies under that many ps gets its capture clock earlier: the pad buffers of the
# tree above its register (clkpad_*, which the balancing added), nearest the
# register first, are swapped to SLVT one at a time. A swap is kept only if
# the endpoint's hold slack rises and the worst setup slack stays at or above
# zero, or where it was below zero, no lower.
# The limit is the specification's ECO_SLEW_LIMIT, in the SDC's units. The
# result goes to ECO_OUT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HHT_ROOT)/flow/common/clock_balance.tcl
read_db $::env(ECO_ODB)
# The parasitics come before the constraints: the port budgets count from the
# register nearest the mean clock arrival, which the constraints choose when
# they are read. Read the other way round, the step chose a register of the
# east strip where sign-off chose one of the west strip, 21.7 ps earlier, and
# the release build's base top passed this step and then missed setup at
# sign-off by 16.0 ps on scan_out[25] (runs/release_1.rst).
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
unset -nocomplain ::env(HHT_SCAN_FREE)
read_sdc $::env(HHT_SDC)
set_propagated_clock [all_clocks]

set margin $::env(ECO_SLEW_MARGIN)
set db [ord::get_db]

# Pins over the limit less the margin, as the timer's own slew check lists
# them with the limit tightened by the margin
proc eco_slew_over {limit margin} {
  set_max_transition [expr {$limit - $margin}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set over {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit_value slew slack]} {
      # Pins of the hardened partitions and the SRAMs have no slew limit of
      # their own, and the tightened design limit would reach them.
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
      if {[[$inst getMaster] getType] eq "BLOCK"} continue
      dict set over $pin $slew
    }
  }
  return $over
}

# Power recovery (ECO_POWER_SLACK, ps): at the typical corner, where
# sign-off reads power, an RVT cell's internal energy is 0.80 to 0.85 of its
# LVT twin's (BUFx2, BUFx8, SDFHx1 in the kit's Liberty), and release build
# 8's base partition missed its power goal by 0.028 mW with 3.26 mW in LVT
# data cells. Each LVT cell off the clock network whose every signal pin has
# at least ECO_POWER_SLACK ps of setup slack is swapped to its RVT twin
# (same footprint and pins: no cell moves, no wire changes); a register also
# needs 10 ps of hold slack at its inputs, since an RVT register's hold time
# differs. Then, while setup lies under ECO_SETUP_MARGIN (or its reading
# before the swaps, where that was lower), the swapped cells on the worst
# paths are swapped back, and so are the swapped registers on any hold path
# that fell under zero (or its reading before). The slew ECO below runs
# after this.
proc eco_r_twin {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  }
  return NULL
}
proc eco_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK" && ![string match CLK [[$iterm getMTerm] getName]]} { return 1 }
  }
  return 0
}
proc eco_pin_slack {inst side} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {$side eq "min" && ![$iterm isInputSignal]} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} continue
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc eco_wns {side} {
  expr {[sta::time_sta_ui [sta::worst_slack_cmd $side]]}
}
set power_slack [expr {[info exists ::env(ECO_POWER_SLACK)] ? $::env(ECO_POWER_SLACK) : ""}]
if {$power_slack ne ""} {
  set setup_floor [expr {min([eco_wns max], [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0)}]
  set hold_floor [expr {min([eco_wns min], 0.0)}]
  set power_swapped {}
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[string match ICG* [$master getName]]} continue
    set twin [eco_r_twin $inst]
    if {$twin eq "NULL" || $twin eq ""} continue
    if {[eco_on_clock $inst]} continue
    if {[eco_pin_slack $inst max] < $power_slack} continue
    if {[$master isSequential] && [eco_pin_slack $inst min] < 10.0} continue
    lappend candidates [list $inst [$inst getMaster] $twin]
  }
  foreach entry $candidates {
    lassign $entry inst old twin
    $inst swapMaster $twin
    dict set power_swapped [$inst getName] [list $inst $old]
  }
  utl::info FLW 891 [format "Power recovery: %d LVT cells with %s ps of setup slack swapped to RVT; setup %.1f ps (floor %.1f), hold %.1f ps" \
    [dict size $power_swapped] $power_slack [eco_wns max] $setup_floor [eco_wns min]]
  # take back the swaps on the worst paths while setup or hold lies under its floor
  set taken 0
  # Path objects do not outlive the next timing query: each kind's cells
  # are read out before the next query.
  proc eco_path_cells {paths} {
    set names {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [$point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        lappend names [[sta::sta_to_db_inst $cell] getName]
      }
    }
    return $names
  }
  for {set round 0} {$round < 40} {incr round} {
    set names {}
    if {[eco_wns max] < $setup_floor} {
      set names [eco_path_cells [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_floor]]
    }
    if {[eco_wns min] < $hold_floor} {
      lappend names {*}[eco_path_cells [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_floor]]
    }
    if {![llength $names]} break
    set back 0
    foreach name [lsort -unique $names] {
      if {![dict exists $power_swapped $name]} continue
      lassign [dict get $power_swapped $name] inst old
      $inst swapMaster $old
      dict unset power_swapped $name
      incr back
    }
    incr taken $back
    if {!$back} break
  }
  utl::info FLW 892 [format "Power recovery: %d swaps taken back, %d kept; setup %.1f ps, hold %.1f ps" \
    $taken [dict size $power_swapped] [eco_wns max] [eco_wns min]]
}

set limit $::env(ECO_SLEW_LIMIT)
set swaps 0
set unmended {}
for {set round 0} {$round < 4} {incr round} {
  set over [eco_slew_over $limit $margin]
  utl::info FLW 600 "Round $round: [dict size $over] pins within $margin ps of the $limit ps slew limit"
  if {![dict size $over]} break
  set changed 0
  set unmended {}
  dict for {name slew} $over {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      dict set unmended $name "slew $slew, no driving cell"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base] && [$db findMaster ${base}_ASAP7_75t_SL] ne "NULL"} {
      $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
      utl::info FLW 601 "Round $round: $name at $slew; [$inst getName] $master to SLVT"
      incr swaps
      incr changed
    } else {
      dict set unmended $name "slew $slew, driven by [$inst getName] $master"
    }
  }
  if {!$changed} break
}
dict for {name text} $unmended {
  utl::warn FLW 602 "No swap mends $name: $text"
}
utl::info FLW 603 "Slew ECO: $swaps cells swapped to SLVT"
set over [eco_slew_over $limit 0]
dict for {name slew} $over {
  utl::warn FLW 604 "$name stays over the $limit ps slew limit at $slew"
}

# worst slack of a kind over every path group and corner, in ps
proc eco_worst {side {to ""}} {
  set worst 1e9
  if {$to eq ""} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $side -to $to -group_path_count 1]
  }
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc eco_sl_twin {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} {
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  }
  return NULL
}

# Setup: the combinational cells on each failing path, in path order, are
# swapped to SLVT one at a time. A swap is kept only if the endpoint's setup
# slack rises and the worst hold slack stays at or above zero, or where it
# was below zero, no lower.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : ""}]
set setup_swaps 0
set tried {}
for {set round 0} {$setup_margin ne "" && $round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin]
  utl::info FLW 609 "Setup round $round: [llength $paths] endpoints under $setup_margin ps"
  if {![llength $paths]} break
  # Path objects do not outlive the next timing query, so every endpoint and
  # its cells are read out first.
  set work {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set cells {}
    foreach point [get_property $path points] {
      set pin [$point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isBlock] || [[$inst getMaster] isSequential] || [eco_sl_twin $inst] eq "NULL"} continue
      lappend cells $inst
    }
    # A clock gate's enable is checked against the gate's own clock, which
    # arrives a subtree earlier than its registers, and the SLVT gate needs
    # about 10 ps less setup at SS (ICGx2: 34.8 against 44.5 ps in the slow
    # Liberty). The gate is tried first; after the clock balancing step
    # (ECO_GATE_LAST) it is tried last, since a faster gate clocks all of its
    # registers earlier: the trial's partition ECO swapped lane 1's input
    # gate and spread the balanced lane registers from 8.8 to 17.8 ps
    # (runs/clock_trial_1.rst).
    set end_cells [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$end_cells ne ""} {
      set end_inst [sta::sta_to_db_inst $end_cells]
      if {[string match ICG* [[$end_inst getMaster] getName]] && [eco_sl_twin $end_inst] ne "NULL"} {
        if {[info exists ::env(ECO_GATE_LAST)] && $::env(ECO_GATE_LAST)} {
          lappend cells $end_inst
        } else {
          set cells [linsert $cells 0 $end_inst]
        }
      }
    }
    lappend work [list $endpoint $cells]
  }
  set progress 0
  foreach entry $work {
    lassign $entry endpoint cells
    if {[dict exists $tried $endpoint]} continue
    dict set tried $endpoint 1
    set setup [eco_worst max $endpoint]
    # an earlier endpoint's swaps may have mended this one already
    if {$setup >= $setup_margin} continue
    set hold_floor [expr {min(0, [eco_worst min])}]
    foreach inst $cells {
      # an earlier endpoint may have swapped a shared cell already
      if {[eco_sl_twin $inst] eq "NULL"} continue
      set old [$inst getMaster]
      $inst swapMaster [eco_sl_twin $inst]
      set new_setup [eco_worst max $endpoint]
      set new_hold [eco_worst min]
      if {$new_setup > $setup + 0.2 && $new_hold >= $hold_floor} {
        utl::info FLW 610 [format "%s: setup %.1f to %.1f ps with %s to SLVT, worst hold %.1f ps" \
          $endpoint $setup $new_setup [$inst getName] $new_hold]
        set setup $new_setup
        incr setup_swaps
        set progress 1
        if {$setup >= $setup_margin} break
      } else {
        utl::info FLW 612 [format "%s: %s to SLVT not kept, setup %.1f to %.1f ps, worst hold %.1f ps" \
          $endpoint [$inst getName] $setup $new_setup $new_hold]
        $inst swapMaster $old
      }
    }
  }
  if {!$progress} break
}
utl::info FLW 611 "Setup ECO: $setup_swaps cells swapped to SLVT, worst setup [format %.1f [eco_worst max]] ps"

# the LVT twin of an SLVT clock cell, or NULL
proc eco_l_twin {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  }
  return NULL
}

# the second-worst setup slack over all endpoints but one, in ps
proc eco_worst_other {endpoint} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path endpoint]] eq $endpoint} continue
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Setup, capture side: an endpoint still under ECO_SETUP_MARGIN after the
# path swaps gets its capture clock later, by SLVT clock cells of the tree
# above its clock pin (nearest first) swapped back to LVT, one at a time. A
# swap is kept only if the endpoint's slack rises, every other endpoint
# stays at or above the margin, or where the worst of them was below it, no
# lower, and hold stays at or above ECO_HOLD_MARGIN, or where it was below
# that, no lower. On the trial aging top this took the export hop's worst
# enable from -2.2 to +1.5 ps with one leaf buffer (runs/top_route_5.rst).
set capture_swaps 0
set hold_keep [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
for {set round 0} {$setup_margin ne "" && $round < 4} {incr round} {
  set work [lmap path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_margin] {
    get_full_name [get_property $path endpoint]
  }]
  utl::info FLW 613 "Capture round $round: [llength $work] endpoints under $setup_margin ps"
  set progress 0
  foreach endpoint $work {
    set cells [get_cells -quiet -of_objects [get_pins -quiet $endpoint]]
    if {$cells eq ""} continue
    set end_inst [sta::sta_to_db_inst $cells]
    set clock_pin [$end_inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set tree {}
    set driver [hht_clock::driver [$clock_pin getNet]]
    for {set inst [expr {$driver eq "" ? "" : [$driver getInst]}]} {$inst ne ""} {set inst [hht_clock::parent $inst]} {
      if {[eco_l_twin $inst] ne "NULL"} { lappend tree $inst }
      if {[llength $tree] > 12} break
    }
    set setup [eco_worst max $endpoint]
    set other_floor [expr {min($setup_margin, [eco_worst_other $endpoint])}]
    set hold_floor [expr {min($hold_keep, [eco_worst min])}]
    foreach inst $tree {
      if {$setup >= $setup_margin} break
      set old [$inst getMaster]
      $inst swapMaster [eco_l_twin $inst]
      set new_setup [eco_worst max $endpoint]
      set new_other [eco_worst_other $endpoint]
      set new_hold [eco_worst min]
      if {$new_setup > $setup + 0.2 && $new_other >= $other_floor && $new_hold >= $hold_floor} {
        utl::info FLW 614 [format "%s: setup %.1f to %.1f ps with clock cell %s to LVT, others from %.1f ps, worst hold %.1f ps" \
          $endpoint $setup $new_setup [$inst getName] $new_other $new_hold]
        set setup $new_setup
        incr capture_swaps
        set progress 1
      } else {
        $inst swapMaster $old
      }
    }
  }
  if {!$progress} break
}
if {$setup_margin ne ""} {
  utl::info FLW 615 "Capture ECO: $capture_swaps clock cells swapped to LVT, worst setup [format %.1f [eco_worst max]] ps"
}

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : ""}]
set hold_swaps 0
set tried {}
for {set round 0} {$hold_margin ne "" && $round < 30} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin]
  utl::info FLW 605 "Hold round $round: [llength $paths] endpoints under $hold_margin ps"
  if {![llength $paths]} break
  set work [lmap path $paths {get_full_name [get_property $path endpoint]}]
  set progress 0
  foreach endpoint $work {
    if {[dict exists $tried $endpoint]} continue
    dict set tried $endpoint 1
    set reg [sta::sta_to_db_inst [get_cells -of_objects [get_pins $endpoint]]]
    set clock_pin [$reg findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    # the pads above the register, nearest first
    set pads {}
    set driver [hht_clock::driver [$clock_pin getNet]]
    for {set inst [expr {$driver eq "" ? "" : [$driver getInst]}]} {$inst ne ""} {set inst [hht_clock::parent $inst]} {
      if {[string match clkpad_* [$inst getName]] && [eco_sl_twin $inst] ne "NULL"} { lappend pads $inst }
      if {[llength $pads] > 40} break
    }
    set hold [eco_worst min $endpoint]
    set setup_floor [expr {min(0, [eco_worst max])}]
    foreach pad $pads {
      if {[eco_sl_twin $pad] eq "NULL"} continue
      set old [$pad getMaster]
      $pad swapMaster [eco_sl_twin $pad]
      set new_hold [eco_worst min $endpoint]
      set new_setup [eco_worst max]
      if {$new_hold > $hold + 0.5 && $new_setup >= $setup_floor} {
        utl::info FLW 606 [format "%s: hold %.1f to %.1f ps with %s to SLVT, worst setup %.1f ps" \
          $endpoint $hold $new_hold [$pad getName] $new_setup]
        set hold $new_hold
        incr hold_swaps
        set progress 1
        if {$hold >= $hold_margin} break
      } else {
        $pad swapMaster $old
      }
    }
  }
  if {!$progress} break
}
set left [lmap path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  list [get_full_name [get_property $path endpoint]] [get_property $path slack]
}]
foreach entry $left {
  utl::warn FLW 607 [format "%s stays at %.1f ps of hold slack" {*}$entry]
}
utl::info FLW 608 "Hold ECO: $hold_swaps pads swapped to SLVT, [llength $left] endpoints still under 0 ps, worst setup [format %.1f [eco_worst max]] ps"
write_db $::env(ECO_OUT)
