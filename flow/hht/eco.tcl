# Top level timing ECO

source $::env(HHT_ROOT)/flow/common/eco_round.tcl
eco_round 0
