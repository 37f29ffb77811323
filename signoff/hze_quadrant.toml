include = "signoff/hze_quadrant.limits.toml"
design = "designs/hze_quadrant.json"

# The routed database before its timing ECO is the variant "base".
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/hze_quadrant/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hze_quadrant/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hze_quadrant/$variant/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/hze_quadrant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hze_quadrant.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement; functional mode holds the test controls at 0, and the chains are traced by the scan flush simulation of the routed netlist (scripts/scan_flush.py)"

# quadrant ports meet registers of the top strip, half a clk_tdc period each side
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# port bits that the word formats fix
[[allow]]
what = "constant_output"
names = ["wprog_data[14]", "wprog_data[15]", "wprog_data[29]", "wprog_data[30]"]
reason = "window words carry 0 in [15:14], and a quadrant zone in [30:23] leaves [30:29] at 0; the top adds the quadrant number there"

[[allow]]
what = "constant_output"
names = ["cfg_status[0]"]
reason = "a quadrant answers only 00 (done) or 10 (refused); the in-reset code 01 comes from the ring node while rst_n is asserted"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the only writable quadrant register is COARSE_WIN, with start in [13:0] and shift in [19:16]; counter clears carry no data"
