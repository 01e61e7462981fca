# Power of a placed database

# Read the database at the typical corner with the functional constraints,
# scan_en held low, and the tool's default switching activity. The clock is
# still ideal, so the figure has no clock tree in it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
unset -nocomplain ::env(HHT_SCAN_FREE)
read_sdc $::env(HHT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# power by group
report_power -corner typical -digits 4
