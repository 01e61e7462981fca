# Clock insertion, skew and balance over the flattened hht

set flat_task "clock tree check"
source [file join [file dirname [info script]] flat_design.tcl]
set report_path [flat_input FLAT_REPORT]
set insertion_limit 595.0
set skew_limit 100.0
set port_window {220.0 260.0}
set port_spread_limit 20.0
set inside_window {250.0 300.0}
set top_window {470.0 560.0}
set group_limit 10.0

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

# index the sinks by cell
set sink_pins {}
dict for {name pin} $sinks {
  dict lappend sink_pins [get_full_name [get_cells -of_objects $pin]] $name
}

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

proc in_window {time window} {
  expr {$time >= [lindex $window 0] && $time <= [lindex $window 1]}
}

proc window_text {window} {
  format "%.0f to %.0f" {*}$window
}

# Sink clock pins of the registers at the far end of the timing graph from
# pins or ports, fanout to endpoints or fanin to startpoints. Clock gates and
# tie cells are no sinks and drop out.
proc register_sinks {direction objects} {
  if {$direction eq "fanout"} {
    set found [get_fanout -from $objects -endpoints_only -flat]
  } else {
    set found [get_fanin -to $objects -startpoints_only -flat]
  }
  set members {}
  foreach pin $found {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $::sink_pins $cell]} continue
    foreach name [dict get $::sink_pins $cell] { dict set members $name 1 }
  }
  return [dict keys $members]
}

# Measure every sink of every clock, grouped by partition.
set core_clock clk
set core_arrivals {}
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
    if {$clock eq $core_clock} { dict set core_arrivals $name $time }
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
    if {$clock ne $core_clock} {
      lappend lines [format "%s partition clock ports within %.1f ps of each other" $clock $spread]
    }
  }

  # Check the budget windows of the core clock's trunk, partitions and top registers.
  if {$clock eq $core_clock} {
    if {[dict size $ports]} {
      set verdict [expr {$spread <= $port_spread_limit ? "ok" : "FAIL"}]
      lappend lines [format "%s partition clock ports within %.1f ps of each other, at most %.0f: %s" \
        $clock $spread $port_spread_limit $verdict]
      if {$verdict ne "ok"} { incr failures }
    }
    for {set n 1} {$n <= $stage_count} {incr n} {
      set part u_stage$n
      if {![dict exists $ports $part]} {
        lappend lines "$clock $part clock port has no arrival: FAIL"
        incr failures
        continue
      }
      set port [dict get $ports $part]
      set verdict [expr {[in_window $port $port_window] ? "ok" : "FAIL"}]
      lappend lines [format "%s %s clock port at %.1f ps, window %s: %s" $clock $part $port [window_text $port_window] $verdict]
      if {$verdict ne "ok"} { incr failures }
      set times [dict get $groups $part times]
      set low [expr {[tcl::mathfunc::min {*}$times] - $port}]
      set high [expr {[tcl::mathfunc::max {*}$times] - $port}]
      set verdict [expr {[in_window $low $inside_window] && [in_window $high $inside_window] ? "ok" : "FAIL"}]
      lappend lines [format "%s %s sinks %.1f to %.1f ps after its clock port, window %s: %s" \
        $clock $part $low $high [window_text $inside_window] $verdict]
      if {$verdict ne "ok"} { incr failures }
    }
    if {[dict exists $groups top]} {
      set times [dict get $groups top times]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set verdict [expr {[in_window $low $top_window] && [in_window $high $top_window] ? "ok" : "FAIL"}]
      lappend lines [format "%s top registers %.1f to %.1f ps, window %s: %s" \
        $clock $low $high [window_text $top_window] $verdict]
      if {$verdict ne "ok"} { incr failures }
    } else {
      lappend lines "$clock reaches no register of the top: FAIL"
      incr failures
    }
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

# Tight groups of the core clock. A lane group is held to its spread, an
# interface's port registers to their mean. The rst_n port is left out
# because its bound ignores clock latency, and scan_en because it is held
# by case analysis and reaches every scan flop.
set tight_groups {}
for {set n 1} {$n <= $stage_count} {incr n} {
  lappend tight_groups "u_stage$n lanes" spread \
    [list [list fanout pins u_stage$n/lane_in_*] [list fanin pins u_stage$n/lane_out_*]]
}
set last_stage u_stage$stage_count
lappend tight_groups "ingress and u_stage1" spread {{fanin pins u_stage1/lane_in_*} {fanout pins u_stage1/lane_in_*}}
lappend tight_groups "$last_stage and export" spread \
  [list [list fanin pins $last_stage/lane_out_*] [list fanout pins $last_stage/lane_out_*]]
lappend tight_groups "desc ports" mean {{fanout ports {desc_valid[*] desc_key[*]}}}
lappend tight_groups "exp ports" mean {{fanin ports {exp_valid exp_data[*]}} {fanout ports exp_ready}}
lappend tight_groups "scan ports" mean {{fanout ports {scan_in[0:26]}} {fanin ports {scan_out[0:26]}}}

# Find and time each group's registers.
lappend lines "clock $core_clock, tight groups, at most [format %.0f $group_limit] ps"
foreach {group measure searches} $tight_groups {
  set members {}
  set unmatched {}
  foreach search $searches {
    lassign $search direction kind pattern
    set objects [get_$kind -quiet $pattern]
    if {![llength $objects]} {
      lappend unmatched "$kind $pattern"
      continue
    }
    foreach name [register_sinks $direction $objects] { dict set members $name 1 }
  }
  if {[llength $unmatched]} {
    lappend lines "$core_clock group $group, nothing matches [join $unmatched {, }]: FAIL"
    incr failures
    continue
  }

  set times {}
  set high {-1e9 ""}
  set other_clock 0
  foreach name [dict keys $members] {
    if {![dict exists $core_arrivals $name]} {
      incr other_clock
      continue
    }
    set time [dict get $core_arrivals $name]
    lappend times $time
    if {$time > [lindex $high 0]} { set high [list $time $name] }
  }
  if {![llength $times]} {
    lappend lines "$core_clock group $group is empty, no register on $core_clock found from [join [lmap search $searches {lindex $search 2}] {, }]: FAIL"
    incr failures
    continue
  }

  set low [tcl::mathfunc::min {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread [expr {[lindex $high 0] - $low}]
  set offset [expr {max([lindex $high 0] - $mean, $mean - $low)}]
  set figure [expr {$measure eq "mean" ? $offset : $spread}]
  set verdict [expr {$figure <= $group_limit ? "ok" : "FAIL"}]
  set text [format "%s group %s, %d registers, %.1f to %.1f ps, mean %.1f, spread %.1f" \
    $core_clock $group [llength $times] $low [lindex $high 0] $mean $spread]
  if {$measure eq "mean"} { append text [format ", %.1f off the mean" $offset] }
  if {$other_clock} { append text ", $other_clock on other clocks left out" }
  lappend lines "$text, latest at [lindex $high 1], at most [format %.0f $group_limit]: $verdict"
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
  lappend lines "PASS: clock tree, insertion, skew, windows and tight groups within limits over [dict size $sinks] sinks"
}
set out [open $report_path w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
