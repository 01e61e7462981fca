# Hold slack at FF of every register and SRAM data pin of a routed level,
# with one source of parasitics (make hold-gap)

# HOLD_GAP_SOURCE names the source:
#   grt      the flow's global routing estimate, as the global routing
#            step's hold repair sees it (routed again here with the step's
#            layer settings)
#   rcx      the flow's own extraction of the routed level (6_final.spef)
#   signoff  sign-off's extraction at FF (HOLD_GAP_SPEF)
# Run with CORNERS=fast, so the fast libraries alone are loaded. Each pin's
# least hold slack goes to HOLD_GAP_OUT, one line a pin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
switch $::env(HOLD_GAP_SOURCE) {
  grt {
    source_step_tcl PRE GLOBAL_ROUTE
    pin_access
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
  }
  rcx {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  }
  signoff {
    read_spef $::env(HOLD_GAP_SPEF)
  }
  default {
    utl::error FLW 861 "HOLD_GAP_SOURCE is '$::env(HOLD_GAP_SOURCE)', not grt, rcx or signoff"
  }
}
set pins [all_registers -data_pins]
if {![llength $pins]} {
  utl::error FLW 862 "No register data pins found"
}
set out [open $::env(HOLD_GAP_OUT).tmp w]
puts $out "# hold slack at FF (ns), parasitics from $::env(HOLD_GAP_SOURCE), written by flow/common/hold_gap.tcl"
set count 0
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || $slack eq "-INF"} continue
  puts $out "[get_full_name $pin] $slack"
  incr count
}
close $out
file rename -force $::env(HOLD_GAP_OUT).tmp $::env(HOLD_GAP_OUT)
utl::info FLW 863 "$count constrained data pins of [llength $pins] written to $::env(HOLD_GAP_OUT)"
