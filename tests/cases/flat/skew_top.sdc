# skew_top, functional mode

create_clock -name clk_tdc -period 7.5 [get_ports clk_tdc]
set_clock_uncertainty -setup 0.225 [get_clocks clk_tdc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tdc]

# divided by 2 at the gate
create_generated_clock -name clk_rd -source [get_ports clk_tdc] -edges {1 2 5} \
  [get_pins u_rd_gate/GCLK]
set_clock_uncertainty -setup 0.45 [get_clocks clk_rd]
set_clock_uncertainty -hold 0.05 [get_clocks clk_rd]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_input_delay -clock clk_tdc -max 3.75 [get_ports in_data]
set_input_delay -clock clk_tdc -min 0.5 [get_ports in_data]
set_output_delay -clock clk_tdc -max 3.75 [get_ports {out_data ret_data}]
set_output_delay -clock clk_tdc -min 0.0 [get_ports {out_data ret_data}]
