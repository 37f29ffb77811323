# Top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 12,000 cells of the top's own logic
cells = 24000

# the top's share of the 3% static drop
[limits]
ir_drop_pct = 1.0

# every layer through TopMetal2
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# ring and reset inputs, bounded to one clk_tdc period
[timing]
max_delay_ns = 7.5

# clocks
[[timing.clock]]
name = ["clk_tdc*"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk_rd*"]
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

# clk_arr and its copy forwarded to the array
[[timing.clock]]
name = ["clk_arr*", "win_clk"]
modes = ["func"]
period_ns = 30.0
uncertainty_ns = [0.05, 0.9]

[[timing.clock]]
name = ["clk_ring*"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# north, timestamps from the TDC array
[[timing.port]]
name = ["ts_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

# west, divider alignment from the chip clock generator
[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

# north, window programming to the array
[[timing.port]]
name = ["win_*"]
modes = ["func"]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

# east, depth results to the packetizer
[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 6.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 20

# west, register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift, from the tester through the chip's scan muxes
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput, from the testbench's sustained workload
[[goal]]
figure = "bench_lane_occupancy_pct"
min = 50

[[goal]]
figure = "bench_lost_timestamps"
max = 0

# outline fixed at RTL freeze: die 8,241.60 x 1,217.16 um, four quadrants in a
# row with 29.76 um channels and the top's strip above them
[[goal]]
figure = "die_area_um2"
max = 10031346
