# Quadrant partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 18,000 cells
cells = 36000

# the quadrant's share of the 3% static drop
[limits]
ir_drop_pct = 2.0

# Metal1 to Metal5 plus TopMetal1
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# functional clock, entering through the top's root gate
[[timing.clock]]
name = ["clk_tdc*"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# scan shift
[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline fixed at RTL freeze: die 2,035.68 x 1,020.60 um, 53% at the start
[[goal]]
figure = "die_area_um2"
max = 2077616
