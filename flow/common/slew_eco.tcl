# Slew ECO on a routed database by threshold-voltage swaps

# Reads the routed database ECO_ODB with the flow's extracted parasitics
# ECO_SPEF and the functional constraints, and lists every pin whose slew at
# the slow corner is within ECO_SLEW_MARGIN ps of its limit or over it. The
# cell driving each such pin is swapped to its SLVT twin, which has the same
# footprint and pins, so no cell moves and no wire changes; only the GDS is
# written again. A pin that no swap can bring below the margin is reported,
# and the step fails if one stays over the limit itself.
# The limit is the specification's ECO_SLEW_LIMIT, in the SDC's units. The
# result goes to ECO_OUT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
unset -nocomplain ::env(HHT_SCAN_FREE)
read_sdc $::env(HHT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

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
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit_value slew slack]} {
      dict set over $pin $slew
    }
  }
  return $over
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
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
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
write_db $::env(ECO_OUT)
set over [eco_slew_over $limit 0]
if {[dict size $over]} {
  utl::error FLW 604 "[dict size $over] pins stay over the $limit ps slew limit"
}
