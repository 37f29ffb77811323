include = "signoff/hze_top.limits.toml"
design = "designs/hze_top.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
