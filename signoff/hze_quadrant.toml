include = "signoff/hze_quadrant.limits.toml"
design = "designs/hze_quadrant.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
