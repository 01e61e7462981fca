# After global routing and its repair: the detour repeaters, kept from
# repair until now, are released for the supply connection and the ECO.
source $::env(HHT_BLOCK_DIR)/detour.tcl
hht_detour::release
