# Flow constraints: the functional SDC with the test controls left free
source $::env(FUNC_SDC_FILE)

# Left free, scan_en and test_mode get their trees built and the shift paths
# get hold repair. One clk_tdc period is ample for controls that shift mode
# times at 40 ns.
# Like every other port they count from the mean arrival at the registers,
# or hold repair would chase the whole insertion on every scan enable pin.
unset_case_analysis [get_ports {scan_en test_mode}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_tdc] -max 0.0 $test_controls
set_input_delay {*}[at_mean_arrival clk_tdc] -min 0.0 $test_controls

# test_mode is set before a test and held through it, and sign-off holds it
# by case analysis in both modes. Timed here, its paths into the quadrants'
# gate enables, which are clocked a whole quadrant tree earlier than the
# registers, kept setup repair busy for nothing.
set_false_path -setup -from [get_ports test_mode]

# The forwarded clock's own path gets the budget of any other output, so
# that repair keeps its register near the pin and its edge sharp.
set_output_delay -clock clk_tdc -max 3.75 [get_ports win_clk]
set_output_delay -clock clk_tdc -min 0.0 [get_ports win_clk]


# With both corners in one session, the timer takes the divided clocks'
# source latency from the other corner: at the fast corner a clk_tdc to
# clk_rd or clk_arr hold check captures on the slow corner's insertion,
# 1.7 to 2.4 ns late, and repair strung hundreds of delay cells on those
# crossings (run top-g1). Sign-off times each corner in a session of its own,
# which gives the true figure, so the flow leaves this hold check to it.
set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks {clk_rd clk_arr}]
