include = "signoff/hze_top.limits.toml"
design = "designs/hze_top.json"
# The top counts over 10,000 cells, so its runs leave out the kit's extra DRC
# rules, as its release run does. Part 4 of those rules (LU.c, LU.c1) never
# finished on the whole 8.2 x 1.2 mm die: 360 min in top-signoff-2, with
# patience = 2. Parts 0, 1, 2, 3 and 5 ended there with 0 markers, on the
# layout these runs read. The quadrants pass every extra rule in their own
# runs, and are black boxes in the top's. On the top's own cells, which
# are what part 4 reads, the project's stand-in check (make latchup-top)
# runs the kit's LU.c and LU.c1 in windows. signoff/pending keeps the row
# hze_top:drc open for it.
# Kept from the runs with the extra rules. It doubles every time-out.
patience = 2

[decks]
extra_rules = false

# The routed database before its timing ECO is the variant "base".
[vars]
top_build = "build/flow_top"
variant = "eco"
quadrant_views = "build/views/hze_quadrant"

[files]
synth = "$top_build/results/ihp-sg13g2/hze_top/base/1_2_yosys.v"
odb = "$top_build/results/ihp-sg13g2/hze_top/$variant/6_final.odb"
gds = "$top_build/results/ihp-sg13g2/hze_top/$variant/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/hze_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hze_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the quadrant partition, hardened on its own, after its timing ECO; its
# timing views are written one corner per session from its sign-off parasitics
[[macro]]
name = "hze_quadrant"
lef = "$quadrant_views/hze_quadrant.lef"
gds = "build/flow/results/ihp-sg13g2/hze_quadrant/eco/6_final.gds"
lib = { slow = "$quadrant_views/hze_quadrant_slow.lib", typical = "$quadrant_views/hze_quadrant_typ.lib", fast = "$quadrant_views/hze_quadrant_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement; functional mode holds the test controls at 0, and the chains are traced by the scan flush simulation of the routed netlist (scripts/scan_flush.py)"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_hub.u_tdc_reset.first_stage", "u_hub.u_tdc_reset.second_stage", "u_hub.u_rd_reset.first_stage", "u_hub.u_rd_reset.second_stage", "u_hub.u_arr_reset.first_stage", "u_hub.u_arr_reset.second_stage"]
modes = ["func"]
reason = "rst_n asserts the clk_tdc, clk_rd and clk_arr domains at once and is released in each by its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_node.u_reset.first_stage", "u_ring_node.u_reset.second_stage"]
modes = ["func"]
reason = "rst_ring_n is released in the ring domain by the node's own two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_hub.u_reset_seen.first_stage"]
modes = ["func"]
reason = "The phase counter load reads rst_n as a level through a two-stage synchronizer of its own, so the asynchronous assertion never reaches the counter's inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_hub.u_tdc_reset.second_stage"]
to = ["u_ring_node.u_running_sync.first_stage"]
reason = "The ring node reads the released clk_tdc reset through a two-stage synchronizer on clk_ring and answers with the in-reset status while it is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_req", "u_register_file.access_ack"]
reason = "Request and acknowledge of the four-phase ring handshake each pass a two-stage synchronizer on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shift", "u_ring_node.access_write"]
to = ["u_register_file.cap_addr", "u_register_file.issue_wdata", "u_register_file.issue_write"]
reason = "Address, data and direction are held from before access_req rises until the acknowledge is seen, and the register file captures them through a clock gate opened by its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.access_rdata", "u_register_file.access_status"]
to = ["u_ring_node.shift", "u_ring_node.response_status"]
reason = "Read data and status are loaded with access_ack and held until the request falls, and the ring node takes them only after its synchronized acknowledge is high"

[[crossing]]
scheme = "static"
from = ["u_quad*.cfg_status[0]"]
to = ["u_config_stage.return_status[0]"]
reason = "A quadrant answers only done (00) or refused (10), so it ties cfg_status[0] low and its timing view gives that pin no clock"
