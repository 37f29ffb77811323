# Flow constraints: the functional SDC with the test controls left free
source $::env(FUNC_SDC_FILE)

# Repair skips nets that case analysis holds, which would leave scan_en and
# test_mode with their raw fanout of thousands of scan and gate pins. Left
# free, their trees are built and the shift paths get hold repair. Like every
# other port they count from the mean arrival at the registers, so that hold
# repair after the tree sees what sign-off times.
unset_case_analysis [get_ports {scan_en test_mode}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_tdc] -max 0.0 $test_controls
set_input_delay {*}[at_mean_arrival clk_tdc] -min 0.0 $test_controls
