# Rerouting after a placement ECO on a routed database (flow/hht/eco.tcl,
# flow/hht/leaf_pad.tcl)

namespace eval hht_eco {}

# each cell's master and place, to compare with after the edits
proc hht_eco::snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# the cells that are new, resized or moved since the snapshot
proc hht_eco::changed {before} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    lappend cells $inst
  }
  return $cells
}

proc hht_eco::add_nets {dict_name inst {kinds {SIGNAL CLOCK}}} {
  upvar $dict_name nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in $kinds} {
      dict set nets [$net getName] $net
    }
  }
}

# The nets to reroute: each signal and clock net on a changed cell, and on
# every cell within margin um of one. Detailed routing stops with DRT-1231 (a
# pin without access point) on such neighbours' pins otherwise, though their
# nets are untouched.
proc hht_eco::touched_nets {before margin} {
  set block [ord::get_db_block]
  set nets {}
  set boxes {}
  set grow [ord::microns_to_dbu $margin]
  foreach inst [hht_eco::changed $before] {
    hht_eco::add_nets nets $inst
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      # A neighbour's clock net keeps its wires: rerouted, it moved the
      # balanced leaves (release build 8's aging partition read 10 ps less
      # hold at sign-off than the ECO had left).
      hht_eco::add_nets nets $inst SIGNAL
      break
    }
  }
  return $nets
}

proc hht_eco::drop_wires {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# the flow's own detailed routing arguments, as its route step sets them
proc hht_eco::route_args {drc_report} {
  set args [list -output_drc $drc_report -verbose 1]
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args OR_SEED -or_seed 1
  append_env_var args OR_K -or_k 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $args
}

# Drop the nets' wires, end the incremental global route and route them in
# detail. Where the router stops on a pin without access point (DRT-1231),
# that pin's net loses its wires too and the router runs again, up to
# retries times; then the step fails.
proc hht_eco::reroute {nets drc_report {retries 4}} {
  set block [ord::get_db_block]
  hht_eco::drop_wires $nets
  utl::info FLW 592 "Rerouting [dict size $nets] nets"
  global_route -end_incremental
  for {set attempt 0} {1} {incr attempt} {
    # The router names the pin in its log, not in the error it raises
    # (release build 8's base partition: the message was "DRT-1231" alone,
    # so the retry never ran): its output is read back as well.
    utl::teeStringBegin
    set failed [catch {detailed_route {*}[hht_eco::route_args $drc_report]} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= $retries || ![regexp {Pin (\S+) does not have access point} "$message\n$output" -> pin_name]} {
      utl::error FLW 831 "Detailed routing of the ECO stopped: $message"
    }
    # the router prints the database's name, escapes included
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 832 "Detailed routing of the ECO stopped on $pin_name, which has no net: $message"
    }
    # that pin's net and the nets of every cell within 2 um of its cell
    set net [$iterm getNet]
    set more [dict create [$net getName] $net]
    set box [$inst getBBox]
    set grow [ord::microns_to_dbu 2.0]
    foreach other [$block getInsts] {
      set b [$other getBBox]
      if {[$b xMax] < [$box xMin] - $grow || [$b xMin] > [$box xMax] + $grow ||
          [$b yMax] < [$box yMin] - $grow || [$b yMin] > [$box yMax] + $grow} continue
      hht_eco::add_nets more $other SIGNAL
    }
    utl::warn FLW 833 "Detailed routing stopped on $pin_name; rerouting its net [$net getName] and [expr {[dict size $more] - 1}] nets around it too"
    hht_eco::drop_wires $more
  }
  if {![design_is_routed]} {
    utl::error FLW 834 "The ECO left unrouted nets"
  }
}

# Legalize the cells added since the snapshot with every other cell held in
# place, reroute around them, and fill the rows again; with nothing added,
# only end the incremental global route.
proc hht_eco::finish {before added drc_report} {
  if {$added} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    # New cells keep a site free on each side, so that none covers a
    # neighbour's pin access: release build 8's base partition, with 100
    # delay cells legalized against its registers, stopped detailed routing
    # with DRT-1231 on a register's SE pin, twice.
    set new_cells [get_cells -quiet [lmap inst [hht_eco::changed $before] {
      if {[dict exists $before [$inst getName]]} continue
      $inst getName
    }]]
    if {[llength $new_cells]} { set_placement_padding -instances $new_cells -left 1 -right 1 }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    hht_eco::reroute [hht_eco::touched_nets $before 2.0] $drc_report
  } else {
    global_route -end_incremental
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}
