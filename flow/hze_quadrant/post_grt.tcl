# Antenna diodes beside the gates that the repair after global routing put
# on bank outputs, legalized and routed incrementally
source [file join [file dirname [info script]] ../lib/diodes.tcl]
global_route -start_incremental
block_pin_diodes
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
