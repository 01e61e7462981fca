# Clock insertion and skew over the flattened hht

set flat_task "clock tree check"
source [file join [file dirname [info script]] flat_design.tcl]
set report_path [flat_input FLAT_REPORT]
set insertion_limit 595.0
set skew_limit 100.0

# read the constraints with the tree built
set ::clock_tree_built 1
if {[catch {read_sdc constraints/hht.func.sdc} message]} { give_up "reading constraints/hht.func.sdc: $message" }
set_propagated_clock [all_clocks]

# Time the design once, so that every clock pin has its arrivals.
worst_slack -max

# Collect flop and SRAM clock pins. Clock gates belong to the tree and are no sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict set sinks [get_full_name $pin] $pin
}
foreach sram [get_cells -hierarchical * -filter "ref_name == $sram_cell"] {
  foreach port {rclk wclk} {
    set pin [get_pins -quiet [get_full_name $sram]/$port]
    if {![llength $pin]} { give_up "no $port pin on [get_full_name $sram]" }
    dict set sinks [get_full_name $pin] $pin
  }
}
puts "[dict size $sinks] flop and SRAM clock pins"

# Latest arrival of a clock's rising edge at a pin, in ps, or "" where the clock does not reach.
proc late_arrival {pin clock} {
  set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\S+ \^ \(clock prop} [$path tag]]} continue
    if {[lindex [$path tag] 3] ne $clock} continue
    set time [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

# Measure every sink of every clock, grouped by partition.
set lines {}
set failures 0
set unreached {}
set reached {}
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set groups {}
  set latest {-1e9 ""}
  set earliest {1e9 ""}
  dict for {name pin} $sinks {
    set time [late_arrival $pin $clock]
    if {$time eq ""} continue
    dict set reached $name 1
    set part [expr {[regexp {^(u_stage\d+)/} $name -> stage] ? $stage : "top"}]
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_cell ? "sram" : "flop"}]
    dict update groups $part group {
      dict incr group $kind
      dict lappend group times $time
    }
    if {$time > [lindex $latest 0]} { set latest [list $time $name] }
    if {$time < [lindex $earliest 0]} { set earliest [list $time $name] }
  }
  if {![dict size $groups]} {
    lappend unreached $clock
    continue
  }

  # Read each partition's clock port at the cells that its clk net drives first.
  set ports {}
  foreach part [dict keys $groups] {
    if {$part eq "top"} continue
    set first {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $part/clk] -filter "direction == input"] {
      set time [late_arrival $pin $clock]
      if {$time ne ""} { lappend first $time }
    }
    if {[llength $first]} { dict set ports $part [tcl::mathfunc::max {*}$first] }
  }

  lappend lines "clock $clock, corner $corner, latest arrival of the rising edge with the constraints' derates"
  lappend lines [format "  %-10s %7s %10s %9s %9s %9s %9s" partition flops "SRAM pins" "port ps" "min ps" "max ps" "inside ps"]
  foreach part [lsort -dictionary [dict keys $groups]] {
    set group [dict get $groups $part]
    set times [dict get $group times]
    set port "-"
    set inside "-"
    if {[dict exists $ports $part]} {
      set port [format %.1f [dict get $ports $part]]
      set inside [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [dict get $ports $part]}]]
    }
    lappend lines [format "  %-10s %7d %10d %9s %9.1f %9.1f %9s" $part \
      [expr {[dict exists $group flop] ? [dict get $group flop] : 0}] \
      [expr {[dict exists $group sram] ? [dict get $group sram] : 0}] \
      $port [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $inside]
  }
  if {[dict size $ports]} {
    set spread [expr {[tcl::mathfunc::max {*}[dict values $ports]] - [tcl::mathfunc::min {*}[dict values $ports]]}]
    lappend lines [format "%s partition clock ports within %.1f ps of each other (budget 20, not checked here)" $clock $spread]
  }

  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set verdict [expr {$insertion <= $insertion_limit ? "ok" : "FAIL"}]
  lappend lines [format "%s insertion %.1f ps at %s, at most %.0f: %s" $clock $insertion [lindex $latest 1] $insertion_limit $verdict]
  if {$verdict ne "ok"} { incr failures }
  set verdict [expr {$skew <= $skew_limit ? "ok" : "FAIL"}]
  lappend lines [format "%s skew %.1f ps, earliest %.1f ps at %s, at most %.0f: %s" $clock $skew [lindex $earliest 0] [lindex $earliest 1] $skew_limit $verdict]
  if {$verdict ne "ok"} { incr failures }
}

# A sink that no clock reaches is a fault of the tree or of the netlist.
set orphans [lmap name [dict keys $sinks] { expr {[dict exists $reached $name] ? [continue] : $name} }]
if {[llength $orphans]} {
  lappend lines "[llength $orphans] sinks that no clock reaches, first [lrange $orphans 0 4]: FAIL"
  incr failures
}
foreach clock $unreached {
  lappend lines "clock $clock reaches no sink: FAIL"
  incr failures
}
if {$placed} { lappend lines "note: placed netlists, ideal wires, no parasitics" }

if {$failures} {
  lappend lines "FAIL: clock tree, $failures limits missed over [dict size $sinks] sinks"
} else {
  lappend lines "PASS: clock tree, insertion and skew within limits over [dict size $sinks] sinks"
}
set out [open $report_path w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
