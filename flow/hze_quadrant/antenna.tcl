# Antenna diodes at the banks' pins, before global routing
# Every bank input, and every gate that a bank output drives, gets an
# sg13g2_antennanp beside it (flow/lib/diodes.tcl says why).
source [file join [file dirname [info script]] ../lib/diodes.tcl]
block_pin_diodes
global_connect
detailed_placement
check_placement -verbose
