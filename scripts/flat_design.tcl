# Flattened hht for sta

# Stop the session with a message and a non-zero exit.
proc give_up {message} {
  puts "error: $message"
  puts "FAIL: $::flat_task could not run"
  exit 2
}

proc flat_input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
  return [string trim $::env($name)]
}

set stage_netlist [flat_input FLAT_STAGE_NETLIST]
set top_netlist [flat_input FLAT_TOP_NETLIST]
set libraries [flat_input FLAT_LIBS]
set corner [flat_input FLAT_CORNER]
set stage_count 6
set sram_cell fakeregfile_128x64

# Netlists written from placed databases come without parasitics, and
# before the clock tree stage without a tree. They serve only to try the
# scripts before routing.
set placed [expr {[info exists ::env(FLAT_PLACED)] && $::env(FLAT_PLACED) ni {"" 0}}]
if {!$placed} {
  set stage_spef [flat_input FLAT_STAGE_SPEF]
  set top_spef [flat_input FLAT_TOP_SPEF]
  set inputs [list $stage_netlist $top_netlist $stage_spef $top_spef {*}$libraries]
} else {
  set inputs [list $stage_netlist $top_netlist {*}$libraries]
}
foreach path $inputs {
  if {![file readable $path]} { give_up "missing input $path" }
}

# read the corner's libraries
suppress_msg 1212
puts "reading [llength $libraries] libraries for corner $corner"
foreach library $libraries {
  if {[catch {read_liberty $library} message]} { give_up "reading $library: $message" }
}
if {![llength [get_lib_cells -quiet */$sram_cell]]} { give_up "no Liberty view of $sram_cell" }

# link the top with the stage netlist
puts "reading $stage_netlist and $top_netlist"
if {[catch {
  read_verilog $stage_netlist
  read_verilog $top_netlist
  link_design hht
} message]} {
  give_up "linking hht: $message"
}

# Check that every partition is the stage netlist, and that only physical cells lack a timing view.
set leaf_count {}
set sram_count {}
for {set n 1} {$n <= $stage_count} {incr n} {
  set instance [get_cells -quiet u_stage$n]
  if {![llength $instance]} { give_up "no instance u_stage$n in $top_netlist" }
  if {![get_property $instance is_hierarchical]} {
    give_up "u_stage$n is not linked to the netlist of hht_stage (cell [get_property $instance ref_name])"
  }
  lappend leaf_count [llength [get_cells u_stage$n/*]]
  lappend sram_count [llength [get_cells -quiet u_stage$n/* -filter "ref_name == $sram_cell"]]
}
if {[llength [lsort -unique $leaf_count]] != 1 || [lindex $leaf_count 0] < 1000} {
  give_up "partitions differ or are empty: $leaf_count cells"
}
if {[lsort -unique $sram_count] ne 8} { give_up "expected 8 SRAMs in each partition, found $sram_count" }
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ne "NULL"} continue
  set reference [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $reference]} continue
  lappend unlinked "[get_full_name $cell] ($reference)"
}
if {[llength $unlinked]} {
  give_up "[llength $unlinked] cells without a timing view, first [lrange $unlinked 0 4]"
}
puts "linked hht: $stage_count partitions of [lindex $leaf_count 0] cells and 8 SRAMs, [llength [get_cells *]] top cells"

# read parasitics, the stage's once for every partition
if {!$placed} {
  puts "reading $top_spef"
  if {[catch {read_spef $top_spef} message]} { give_up "reading $top_spef: $message" }
  for {set n 1} {$n <= $stage_count} {incr n} {
    puts "reading $stage_spef for u_stage$n"
    if {[catch {read_spef -path u_stage$n $stage_spef} message]} { give_up "reading $stage_spef for u_stage$n: $message" }
  }

  # Leave out drivers with no load, such as the tree's dummy loads. Allow
  # 0.5% more, so that a netlist with a small scripted edit can be timed,
  # while a SPEF left unread (at least 7% of the drivers) still fails.
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> missing listed partial]} {
    give_up "could not read report_parasitic_annotation: [string range $annotation 0 300]"
  }
  set floating 0
  if {$missing < 50000} {
    foreach name [split [string trim $listed] \n] {
      set pin [get_pins -quiet [string trim $name]]
      if {![llength $pin]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                              && ![llength [get_ports -quiet -of_objects $net]])} {
        incr floating
      }
    }
  }
  set missing [expr {$missing - $floating}]
  set nets [llength [get_nets -hierarchical *]]
  puts "parasitics: $missing unannotated and $partial partially annotated drivers of $nets nets, $floating drivers without a load"
  if {$missing + $partial > max(100, $nets / 200)} {
    give_up "parasitics missing on $missing drivers and partial on $partial"
  }
} else {
  puts "note: placed netlists (FLAT_PLACED), no parasitics read, so no figure here is a layout figure"
}
