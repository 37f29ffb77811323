# hze_top, functional mode

# clk_tdc, the master
create_clock -name clk_tdc -period 7.5 [get_ports clk_tdc]
set_clock_uncertainty -setup 0.225 [get_clocks clk_tdc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tdc]

# divided clocks
# Each is made by a clock gate on the clk_tdc branch at the hub, opened by the
# phase counter. They rise on clk_tdc edges and stay high for half a clk_tdc
# period, and their crossings with clk_tdc are timed as synchronous paths.
create_generated_clock -name clk_rd -source [get_ports clk_tdc] -edges {1 2 5} \
  [get_pins *u_rd_gate*/GCLK]
set_clock_uncertainty -setup 0.45 [get_clocks clk_rd]
set_clock_uncertainty -hold 0.05 [get_clocks clk_rd]

create_generated_clock -name clk_arr -source [get_ports clk_tdc] -edges {1 2 9} \
  [get_pins *u_arr_gate*/GCLK]
set_clock_uncertainty -setup 0.9 [get_clocks clk_arr]
set_clock_uncertainty -hold 0.05 [get_clocks clk_arr]

# clk_arr forwarded to the array
# win_clk leaves a clk_tdc register beside the pin. It rises at the clk_tdc
# edge 15 ns after each clk_arr edge and falls with the next clk_arr edge, so
# the array captures win_* halfway between two clk_arr launches.
create_generated_clock -name win_clk -source [get_ports clk_tdc] -edges {5 9 13} \
  [get_ports win_clk]
set_clock_uncertainty -setup 0.9 [get_clocks win_clk]
set_clock_uncertainty -hold 0.05 [get_clocks win_clk]

# register ring clock, asynchronous to all others
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]
set_clock_uncertainty -setup 3.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Both are held low in functional mode, which selects the functional clocks
# at the test clock muxes. Scan shift is timed in its own mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# tied quadrant outputs
# Each quadrant ties bits 15:14 of its window words, so its timing view has no
# arcs on those pins. Holding them at 0 tells the timer what the quadrant's
# netlist does, and the window slice registers behind them are constant.
set_case_analysis 0 [get_pins {u_quad*/wprog_data[14] u_quad*/wprog_data[15]}]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set tdc [at_mean_arrival clk_tdc]
set rd [at_mean_arrival clk_rd]
set window [at_mean_arrival win_clk]
set ring [at_mean_arrival clk_ring]

# north, timestamps from the TDC array
set timestamps [get_ports {ts_valid[*] ts_zone[*] ts_time[*]}]
set_input_delay {*}$tdc -max 3.75 $timestamps
set_input_delay {*}$tdc -min 0.0 $timestamps

# north, window programming, captured by the array on win_clk
set window_out [get_ports {win_valid win_data[*]}]
set_output_delay {*}$window -max 12.0 $window_out
set_output_delay {*}$window -min 0.0 $window_out

# east, depth results to the packetizer
set results [get_ports {res_valid res_data[*]}]
set_output_delay {*}$rd -max 7.5 $results
set_output_delay {*}$rd -min 0.0 $results
set_input_delay {*}$rd -max 6.8 [get_ports res_ready]
set_input_delay {*}$rd -min 0.0 [get_ports res_ready]

# west, divider alignment from the chip clock generator
set_input_delay {*}$tdc -max 3.75 [get_ports div_sync]
set_input_delay {*}$tdc -min 0.0 [get_ports div_sync]

# west, register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 40.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 40.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# scan ports, half the clk_tdc period as for any other port
set scan_in_ports [get_ports {scan_clk scan_en test_mode scan_in[*]}]
set_input_delay {*}$tdc -max 3.75 $scan_in_ports
set_input_delay {*}$tdc -min 0.0 $scan_in_ports
set_output_delay {*}$tdc -max 3.75 [get_ports {scan_out[*]}]
set_output_delay {*}$tdc -min 0.0 [get_ports {scan_out[*]}]

# ring handshake
# The ring node and the register file meet through a four-phase handshake
# with synchronizers on both sides. The bus is launched with the request and
# is sampled at least two clk_tdc edges after the request is seen, so one
# clk_tdc period bounds every path between the two clocks. Only the hold
# check goes, because the clocks have no fixed phase.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_tdc]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_tdc] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_tdc]
set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks clk_ring]

# asynchronous resets
# rst_n and rst_ring_n assert at any time and are released through
# synchronizers. Each is bounded from the pin to its registers by one clk_tdc
# period, half of it outside as for any other port, and has no hold check.
# The bound ignores clock latency, so the input delay takes none either: with
# a reference pin it would carry the whole insertion into the bound.
set resets [get_ports {rst_n rst_ring_n}]
set_input_delay -clock clk_tdc -max 3.75 $resets
set_input_delay -clock clk_tdc -min 0.0 $resets
set_max_delay 7.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
