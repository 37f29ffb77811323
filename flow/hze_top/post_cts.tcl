# Timing repair once the tree is built
# The port budgets count from the mean clock arrival at the registers, which
# is known only now, so the constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
