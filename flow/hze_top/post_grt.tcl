# Electrical repair after timing repair and antennas, and diodes beside the
# repeaters it adds on quadrant outputs
# Hold buffers and diodes load nets that the earlier repair left just inside
# the limits, so slew and load are mended once more on the routed estimate.
# The buffers it adds must be legalized before the incremental route: left
# where the repair put them, they overlapped their neighbours and detailed
# routing kept the shorts to its last pass (runs top-f and top-g2).
# Nets between two quadrant pins (the scan hops between quadrants) have no
# cell of the top to size, and their 800 um of wire broke the slew limit at
# the far end after extraction (run top-i), so long nets get repeaters too.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -max_wire_length 500
# The repeaters on quadrant outputs are gates that a quadrant drives, and
# get diodes beside them (flow/lib/diodes.tcl).
source [file join [file dirname [info script]] ../lib/diodes.tcl]
block_pin_diodes
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
