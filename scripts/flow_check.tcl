# Flow checks on a placed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

# Read the constraints as sign-off does, so scan_en is held by its mode.
unset -nocomplain ::env(HHT_SCAN_FREE)
foreach sdc $::env(FLOW_CHECK_SDC) {
  puts "Checking constraints $sdc"
  with_output_to_variable sdc_log [list read_sdc $sdc]
  puts $sdc_log
  foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail "constraint in [file tail $sdc] matches nothing or is malformed: $line"
    }
  }
}

# Free scan_en again in shift mode, because OpenSTA passes no clock edge
# through an ICG whose SE is held at 1, which would leave the gated
# registers unclocked here though sign-off times them.
if {[regexp {shift} [file tail $::env(FLOW_CHECK_SDC)]]} {
  unset_case_analysis [get_ports scan_en]
  puts "Note: scan_en left free to time the registers behind clock gates"
}

# every endpoint constrained, every register clocked
puts "Checking endpoints"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock }
puts $setup_log
if {[regexp {(\d+) unconstrained endpoints} $setup_log -> count]} {
  fail "$count unconstrained endpoints"
}
if {[regexp {(\d+) unclocked register} $setup_log -> count]} {
  fail "$count unclocked registers"
}

# Check every macro: fixed, inside the core, clear of every other macro,
# with its pin edge on the M4 tracks.
puts "Checking macros"
set core [$block getCoreArea]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] m4_origin m4_lines m4_step
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $m4_origin) % $m4_step} {
      incr off_track
    }
  }
  if {$off_track} {
    fail "macro $name has $off_track pins off the M4 tracks"
  }
}

# Legalize the cells in this session only, so that they sit on the rails,
# and connect those added since the grid was built by the grid's own rules,
# as the flow does before routing. Every supply pin must then be on a net
# and each supply net one connected grid.
puts "Checking supplies"
detailed_placement
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] has no net" }
    }
  }
}
if {$floating} {
  fail "$floating supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/flow_check_$net.rpt} message]} {
    fail "supply $net: $message"
  }
}

if {$failures} {
  puts "FLOW CHECK FAILED: $failures failures"
  exit 1
}
puts "FLOW CHECK PASSED"
