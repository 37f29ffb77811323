# small_top, functional mode
create_clock -name clk_tdc -period 7.5 [get_ports clk_tdc]
set_load 0.020 [all_outputs]
