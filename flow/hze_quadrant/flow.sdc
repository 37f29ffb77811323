# Flow constraints: the functional SDC with the test controls left free
source $::env(FUNC_SDC_FILE)

# Repair skips nets that case analysis holds, which would leave scan_en and
# test_mode with their raw fanout of thousands of scan and gate pins. Left
# free, their trees are built, the shift paths get hold repair, and the
# whole clk_tdc period is ample for controls that shift mode times at 40 ns.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock clk_tdc -max 0.0 [get_ports {scan_en test_mode}]
