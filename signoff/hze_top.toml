include = "signoff/hze_top.limits.toml"
design = "designs/hze_top.json"

[files]
synth = "build/flow_top/results/ihp-sg13g2/hze_top/base/1_2_yosys.v"
odb = "build/flow_top/results/ihp-sg13g2/hze_top/base/6_final.odb"
gds = "build/flow_top/results/ihp-sg13g2/hze_top/base/6_final.gds"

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
lef = "build/views/hze_quadrant/hze_quadrant.lef"
gds = "build/flow/results/ihp-sg13g2/hze_quadrant/eco/6_final.gds"
lib = { slow = "build/views/hze_quadrant/hze_quadrant_slow.lib", typical = "build/views/hze_quadrant/hze_quadrant_typ.lib", fast = "build/views/hze_quadrant/hze_quadrant_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement; functional mode holds the test controls at 0, and the chains are traced by the scan flush simulation of the routed netlist (scripts/scan_flush.py)"
