# hze_quadrant on ORFS, settings from the clock tree on

# clock tree
# Liberty's fanout limit of 8 holds on the tree too. At 100 um between
# buffers the repeaters, not the sinks, set the depth (11 to 12 levels of
# sg13g2_buf_16 to the registers, 2.2 ns); at 300 um the register tree has
# 5 to 6.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
# The tree builder gives each tree's root net a double-spacing rule by
# default. At 300 um those roots cross the descriptor table, where detailed
# routing kept about 150 spacing misses on them past its tenth pass (run
# q-route-3), so the rule is left off. The stage's other settings are
# repeated, because CTS_ARGS replaces them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none
export PRE_CTS_TCL = $(QUADRANT_DIR)/clock_pre.tcl
# Port budgets follow the tree, so timing is repaired in the hook once the
# SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(QUADRANT_DIR)/clock_post.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# Diodes beside the banks' pins before global routing, and beside the gates
# that its repair adds on bank outputs (flow/lib/diodes.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(QUADRANT_DIR)/antenna.tcl
export POST_GLOBAL_ROUTE_TCL = $(QUADRANT_DIR)/post_grt.tcl
