# Routed pad ECO of the top's early clock leaves (top-balance with
# TOP_LEAF_PAD = 1)
#
# The balancing step moves a leaf only as far as the VT twins of the clock
# cells above it reach. In release build 4 the base top came out of routing
# with leaves of its port registers more than 20 ps before the step's target
# (port registers 457.0 to 511.0 ps), and after the step they still spread
# over 28.1 ps (runs/release_4.rst). This step comes first: it reads the
# routed top (PAD_ODB) with sign-off's extraction at SS and FF (PAD_SPEF_SLOW,
# PAD_SPEF_FAST) and pads each of the top's own clock leaves that lies more
# than PAD_THRESHOLD ps before PAD_TARGET. A leaf is padded at the highest
# clock cell above it whose leaves all lie that early, with the pad master
# whose delay, timed in place, comes nearest the latest of those leaves'
# distance to the target without passing it by more than PAD_OVERSHOOT ps.
# The rounds go on while a leaf is padded. Cells above the partitions' clock
# pins are left alone. The pads are legalized, and the nets on new or moved
# cells and their neighbours are rerouted (flow/common/eco_route.tcl); the
# result goes to PAD_OUT. The balancing step then brings the leaves to the
# target by VT swaps, on a new extraction.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HHT_ROOT)/flow/common/clock_balance.tcl
source $::env(HHT_ROOT)/flow/common/eco_route.tcl
read_db $::env(PAD_ODB)
if {[info exists ::env(BALANCE_RVT_LEF)] && $::env(BALANCE_RVT_LEF) ne ""} {
  read_lef -library $::env(BALANCE_RVT_LEF)
}
read_spef -corner slow $::env(PAD_SPEF_SLOW)
read_spef -corner fast $::env(PAD_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(HHT_SDC)
set_propagated_clock [all_clocks]

set target $::env(PAD_TARGET)
set threshold [expr {[info exists ::env(PAD_THRESHOLD)] ? $::env(PAD_THRESHOLD) : 8.0}]
set overshoot [expr {[info exists ::env(PAD_OVERSHOOT)] ? $::env(PAD_OVERSHOOT) : 2.0}]
set rounds [expr {[info exists ::env(PAD_ROUNDS)] ? $::env(PAD_ROUNDS) : 4}]
# Pad masters, each timed in place before it is kept. The strong SLVT ones
# give the shortest delays in front of a large clock buffer: a BUFx2 there
# took 16.5 to 27.3 ps, more than most leaves lack.
set masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}
foreach master $masters {
  if {[[ord::get_db] findMaster $master] eq "NULL"} { utl::error FLW 821 "No master $master loaded" }
}

# the cells above the partitions' clock pins
set locked [hht_clock::above_partitions]

proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  return $input
}

proc input_arrival {inst} {
  hht_clock::arrival [clock_input $inst]
}

proc report {label} {
  set means [lsort -real [lmap leaf [hht_clock::leaves clk] {lindex $leaf 1}]]
  set early [llength [lmap mean $means { if {$mean < $::target - $::threshold} { set mean } else continue }]]
  utl::info FLW 822 [format "%s: %d leaves %.1f to %.1f ps, %d more than %.0f ps before %.1f ps; setup %.1f ps, hold %.1f ps" \
    $label [llength $means] [lindex $means 0] [lindex $means end] $early $::threshold $::target \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set before [hht_eco::snapshot]
report before
remove_fillers
global_route -start_incremental

# The leaves are timed once, on the extraction. After a pad, sinks on the
# nets whose pins changed read early (they appear to lose their extracted
# parasitics in the timer): each pad's delay is read across the pad itself (its
# output pin against its input pin), and each leaf's mean is kept as its
# extracted mean plus the pads added above it.
set leaves [hht_clock::leaves clk]
lassign [hht_clock::leaf_chains $leaves] chains lowest highest
set means {}
foreach leaf $leaves { dict set means [lindex $leaf 0] [lindex $leaf 1] }
set under {}
dict for {net chain} $chains {
  foreach inst $chain { dict lappend under $inst $net }
}
proc pad_delay {pick} {
  set pad [[hht_clock::driver [[clock_input $pick] getNet]] getInst]
  expr {[input_arrival $pick] - [hht_clock::arrival [$pad findITerm A]]}
}
set total 0
for {set round 0} {$round < $rounds} {incr round} {
  set highest {}
  dict for {inst nets} $under {
    dict set highest $inst [tcl::mathfunc::max {*}[lmap net $nets {dict get $means $net}]]
  }
  # the highest cell above each early leaf whose leaves are all early
  set picks {}
  foreach net [lsort -real -command {apply {{a b} {expr {[dict get $::means $a] < [dict get $::means $b] ? -1 : 1}}}} [dict keys $means]] {
    if {[dict get $means $net] >= $target - $threshold} break
    set pick ""
    foreach inst [dict get $chains $net] {
      if {[dict exists $locked $inst] || [dict get $highest $inst] >= $target - $threshold} break
      set pick $inst
    }
    if {$pick ne ""} { dict set picks $pick 1 }
  }
  # a pick below another is left for a later round
  foreach pick [dict keys $picks] {
    for {set inst [hht_clock::parent $pick]} {$inst ne ""} {set inst [hht_clock::parent $inst]} {
      if {[dict exists $picks $inst]} { dict unset picks $pick; break }
    }
  }
  set padded 0
  foreach pick [dict keys $picks] {
    set need [expr {$target - [dict get $highest $pick]}]
    set best ""
    set best_delay 0
    foreach master $masters {
      hht_clock::pad $pick $master
      set delay [pad_delay $pick]
      hht_clock::unpad $pick
      if {$delay <= $need + $overshoot && $delay > $best_delay} {
        set best $master
        set best_delay $delay
      }
    }
    if {$best eq ""} continue
    hht_clock::pad $pick $best
    set delay [pad_delay $pick]
    foreach net [dict get $under $pick] { dict set means $net [expr {[dict get $means $net] + $delay}] }
    incr padded
    utl::info FLW 823 [format "Round %d: %s padded with %s, %.1f ps for %.1f ps, %d leaves" \
      $round [$pick getName] $best $delay $need [llength [dict get $under $pick]]]
  }
  incr total $padded
  set values [lsort -real [dict values $means]]
  set early [llength [lmap value $values { if {$value < $target - $threshold} { set value } else continue }]]
  utl::info FLW 825 [format "Round %d: %d pads; leaves %.1f to %.1f ps with the pads' delays added, %d more than %.0f ps early" \
    $round $padded [lindex $values 0] [lindex $values end] $early $threshold]
  if {!$padded} break
}
utl::info FLW 824 "$total pads added"

# only the new cells move
hht_eco::finish $before $total $::env(REPORTS_DIR)/leaf_pad_drc.rpt
write_db $::env(PAD_OUT)
