# Electrical repair after timing repair and antennas
# Hold buffers and diodes load nets that the earlier repair left just inside
# the limits, so slew and load are mended once more on the routed estimate.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
global_route -end_incremental -allow_congestion
