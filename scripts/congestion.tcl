# Global-route congestion of a placed database

# Route the placed database globally, as the flow's routing stage will, and
# report the overflow by layer. The database is not written back.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_[file rootname [file tail $::env(REPORT_ODB)]].rpt

