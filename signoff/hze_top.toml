include = "signoff/hze_top.limits.toml"
design = "designs/hze_top.json"

[files]
synth = "build/hze_top/synth/hze_top.v"

# modes
[[mode]]
name = "func"
sdc = ["constraints/hze_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hze_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the quadrant partition, hardened on its own; its views come with its layout
[[macro]]
name = "hze_quadrant"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement; functional mode holds the test controls at 0, and the chains are traced by the scan flush simulation of the routed netlist (scripts/scan_flush.py)"
