# Bad input: die raised to 300 um, an aspect of 1.75
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {round(300 * $dbu)}]]
write_db $::env(CASE_OUT)
