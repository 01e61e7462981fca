# Bad input: descriptor ports cut from their loads
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Disconnect every load on the nets of the desc_ ports.
set ports 0
set loads 0
foreach bterm [$block getBTerms] {
  if {![string match desc_* [$bterm getName]]} continue
  incr ports
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    $iterm disconnect
    incr loads
  }
}
if {!$ports || !$loads} { error "no desc_ port with a load in $::env(CASE_IN)" }
puts "cut $loads loads from $ports desc_ ports"
write_verilog $::env(CASE_OUT)
