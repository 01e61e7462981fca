# Hold and repair buffers of a routed level by cause
#
# Reads BUFFER_ODB and prints each hold buffer's load (an SI, D or SRAM pin,
# another buffer, another cell, or more than one pin), and each repair
# buffer by the step and cause that its name gives, with the kind of cell at
# the head of its chain.
if {![file exists $::env(BUFFER_ODB)]} {
  puts "FAIL: no database $::env(BUFFER_ODB)"
  exit 1
}
read_db $::env(BUFFER_ODB)
set block [ord::get_db_block]

proc is_buffer_name {name} {
  regexp {^(hold|place|wire|load_slew|max_cap|max_length|rebuffer|split|input|detour_)} $name
}

# hold buffers by their load
set hold {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {[llength [[$iterm getNet] getBTerms]]} { lappend loads port }
  }
  if {[llength $loads] != 1} {
    set kind "more than one pin"
  } elseif {$loads eq "port"} {
    set kind "output port"
  } else {
    set load [lindex $loads 0]
    set cell [$load getInst]
    set master [[$cell getMaster] getName]
    set pin [[$load getMTerm] getName]
    if {[[$cell getMaster] getType] eq "BLOCK"} {
      set kind "SRAM or partition pin"
    } elseif {[is_buffer_name [$cell getName]] || [regexp {^(BUF|HB)} $master]} {
      set kind buffer
    } elseif {[string match SDF* $master] && $pin in {SI D SE}} {
      set kind "$pin pin"
    } else {
      set kind "other cell"
    }
  }
  dict incr hold $kind
}

# repair buffers by the name's step and cause
set causes {
  place     "slew and capacitance, timing-driven global placement"
  wire      "long wire, repair_design"
  load_slew "slew, repair_design"
  max_cap   "capacitance, repair_design"
  max_length "long wire, repair_design"
  rebuffer  "setup, repair_timing"
  split     "setup, repair_timing"
  clone     "setup, repair_timing (gate clone)"
  input     "input port buffer"
  output    "output port buffer"
  detour_   "detour repeater around the partition row"
}
set repair {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach prefix [dict keys $causes] {
    if {![string match $prefix* $name]} continue
    if {$prefix eq "clone" && ![regexp {^clone\d} $name]} continue
    # the cell at the head of the buffer chain
    set current $inst
    set head ?
    for {set step 0} {$step < 64} {incr step} {
      set input ""
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
      }
      if {$input eq ""} { set head open; break }
      if {[llength [$input getBTerms]]} { set head port; break }
      set driver ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { set head none; break }
      if {[is_buffer_name [$driver getName]]} { set current $driver; continue }
      set master [[$driver getMaster] getName]
      set head [expr {[string match SDF* $master] ? "flop" : [[$driver getMaster] getType] eq "BLOCK" ? "macro" : "logic"}]
      break
    }
    dict incr repair "$prefix|$head"
    break
  }
}

puts "buffers of $::env(BUFFER_ODB)"
puts [format "%-28s %7s" "hold buffer load" count]
set total 0
foreach kind [lsort [dict keys $hold]] {
  puts [format "%-28s %7d" $kind [dict get $hold $kind]]
  incr total [dict get $hold $kind]
}
puts [format "%-28s %7d" "hold buffers" $total]
puts ""
puts [format "%-11s %-50s %-6s %7s" "name" "cause" "head" count]
set total 0
foreach key [lsort [dict keys $repair]] {
  lassign [split $key |] prefix head
  puts [format "%-11s %-50s %-6s %7d" $prefix [dict get $causes $prefix] $head [dict get $repair $key]]
  incr total [dict get $repair $key]
}
puts [format "%-11s %-50s %-6s %7d" "" "repair and port buffers" "" $total]
