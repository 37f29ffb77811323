# hze_top, scan shift

# scan_clk, through the test clock muxes at the clk_tdc and clk_ring roots
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# test_mode selects scan_clk at the roots and opens the divided-clock gates,
# the root gates and every unit gate, so all registers shift on scan_clk.
# scan_en stays a timed input, so its own paths to the scan flops are
# checked along with shift and capture.
set_case_analysis 1 [get_ports test_mode]

# tied quadrant outputs
# Each quadrant ties bits 15:14 of its window words, so its timing view has no
# arcs on those pins. Holding them at 0 tells the timer what the quadrant's
# netlist does, and the window slice registers behind them are constant.
set_case_analysis 0 [get_pins {u_quad*/wprog_data[14] u_quad*/wprog_data[15]}]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every port at 40% of the scan_clk period
# The resets are timed too, since the synchronizers are bypassed in shift and
# the tester drives them on scan_clk.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set tester 16.0
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $tester $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $tester [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
