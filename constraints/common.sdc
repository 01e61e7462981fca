# Port environment and derates

# derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Leave the port drivers out when timing views are written, because
# write_timing_model would otherwise add the driver's delay to every arc.
if {![info exists ::env(HHT_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]
