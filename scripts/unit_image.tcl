# Instance boxes, nets and wires for the unit picture

foreach name {UNIT_ODB UNIT_DUMP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "unit image: $name is not set"
  }
}
if {![file exists $::env(UNIT_ODB)]} {
  error "unit image: no database $::env(UNIT_ODB)"
}
set wire_patterns {}
if {[info exists ::env(UNIT_WIRES)]} {
  set wire_patterns $::env(UNIT_WIRES)
}

puts "unit image: reading $::env(UNIT_ODB)"
read_db $::env(UNIT_ODB)
set block [ord::get_db_block]
set out [open $::env(UNIT_DUMP) w]

# write the outline
set die [$block getDieArea]
puts $out "design\t[$block getName]\t[$block getDbUnitsPerMicron]\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"

# write every placed instance but fill and taps
set count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  puts $out "inst\t[$inst getId]\t[$inst getName]\t[$master getName]\t[$master getType]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  incr count
}
puts "unit image: $count placed instances"

# Write each signal net as its driver and sinks. Nets driven from a port
# get driver 0, which is no instance id.
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getId]
    } else {
      lappend sinks [[$iterm getInst] getId]
    }
  }
  if {![llength $sinks]} continue
  puts $out "net\t$driver\t[join $sinks \t]"
  incr count
}
puts "unit image: $count signal nets"

# write the routed wires of the named nets
set count 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  set wanted 0
  foreach pattern $wire_patterns {
    if {[string match $pattern $name]} { set wanted 1 }
  }
  if {!$wanted} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "unit image: net $name has no routed wire"
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer [[$path_shape cget -layer] getName]
      puts $out "wire\t$name\t$layer\t[$shape xMin]\t[$shape yMin]\t[$shape xMax]\t[$shape yMax]"
      incr count
    }
  }
}
puts "unit image: $count wire segments on nets matching $wire_patterns"

close $out
puts "unit image: wrote $::env(UNIT_DUMP)"
