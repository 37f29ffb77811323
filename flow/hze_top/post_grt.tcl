# Electrical repair after timing repair and antennas
# Hold buffers and diodes load nets that the earlier repair left just inside
# the limits, so slew and load are mended once more on the routed estimate.
# The buffers it adds must be legalized before the incremental route: left
# where the repair put them, they overlapped their neighbours and detailed
# routing kept the shorts to its last pass (runs top-f and top-g2).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
