# Timing summary of a placed or routed database

# Read the database with the sign-off constraints of functional mode, with
# scan_en held low, and report slack at each corner, the worst endpoints and
# the bank loop. A routed database is read with its clock tree and the
# flow's extracted parasitics, a placed one with estimates.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
unset -nocomplain ::env(HHT_SCAN_FREE)
set spef [file rootname $::env(REPORT_ODB)].spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_sdc $::env(HHT_SDC)
  read_spef $spef
} else {
  read_sdc $::env(HHT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# slack by corner
foreach scene {slow fast} {
  foreach side {max min} {
    set slack none
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "none" || $value < $slack} { set slack $value }
    }
    if {$slack ne "none"} { set slack [format %.1f $slack] }
    puts [format "SLACK %-4s %-3s worst %8s ps" $scene $side $slack]
  }
}
foreach side {max min} {
  puts [format "SLACK all  %-3s total negative %s ps, %d violating endpoints" $side \
    [sta::format_time [sta::total_negative_slack_cmd $side] 1] [sta::endpoint_violation_count $side]]
}

# worst endpoints at the slow corner
puts "\nWORST ENDPOINTS slow max"
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1] {
  puts [format "  %8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "\nWORST ENDPOINTS fast min"
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1] {
  puts [format "  %8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# worst slack by register group, with indices and cell suffixes taken out
set groups {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  regsub -all {\[[0-9]+\]|\$.*} $name {} group
  set slack [get_property $path slack]
  if {![dict exists $groups $group] || $slack < [dict get $groups $group]} {
    dict set groups $group $slack
  }
}
puts "\nWORST SLACK BY GROUP slow max"
foreach entry [lrange [lsort -real -index 1 [lmap {group slack} $groups {list $group $slack}]] 0 24] {
  puts [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}

# Bank loop: SRAM read data and the forwarded entries into the write-back
# register. A search frees the paths of the one before, so each slack is
# taken at once.
set loop_ends [get_cells -quiet {g_bank*u_bank.write_digest* g_bank*u_bank.write_count*}]
set loop_starts [dict create "SRAM read" [get_cells -quiet g_bank*u_bank.u_ram.u_macro] \
  forwarding [get_cells -quiet {g_bank*u_bank.write_* g_bank*u_bank.older_* g_bank*u_bank.source*}]]
if {[llength $loop_ends]} {
  dict for {label starts} $loop_starts {
    set paths [find_timing_paths -from $starts -to $loop_ends -path_delay max -scenes slow -group_path_count 1]
    if {[llength $paths]} {
      puts [format "BANK LOOP %s: worst slack %.1f ps" $label [get_property [lindex $paths 0] slack]]
    }
  }
  report_checks -from [dict get $loop_starts "SRAM read"] -to $loop_ends -path_delay max -scenes slow -fields {fanout cap slew} -format full_clock_expanded
}

# the worst path in full
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -format full_clock_expanded
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -format full_clock_expanded
