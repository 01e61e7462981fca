# After global routing and its repair: the detour repeaters and the clock
# tree's buffers, kept from repair until now, are released for the supply
# connection and the ECO.
source $::env(HHT_BLOCK_DIR)/detour.tcl
source $::env(HHT_ROOT)/flow/common/clock_balance.tcl
hht_detour::release
utl::info FLW 836 "Clock buffers released for the later steps: [hht_clock::keep_tree 0]"
