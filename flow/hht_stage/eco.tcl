# Stage partition timing ECO

# Keep 6 ps of hold margin in the partition, because hold inside a block
# reads 4 to 6 ps worse in flat timing than alone.
source $::env(HHT_ROOT)/flow/common/eco_round.tcl
eco_round 6
