# hze_quadrant, functional mode

# clk_tdc, through the top's root gate
create_clock -name clk_tdc -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk_tdc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tdc]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Both are held low in functional mode. Scan shift is timed in its own mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Every port other than scan is fed by, or feeds, a register in the top's
# north strip, and the register-to-register path is split in half.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_tdc]
set half_period 3.75

# lanes from the ingest registers
set lanes [get_ports {lane_valid[*] lane_zone[*] lane_time[*]}]
set_input_delay {*}$outside -max $half_period $lanes
set_input_delay {*}$outside -min 0.0 $lanes

# register access
set config_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_out [get_ports {cfg_ack cfg_status[*] cfg_rdata[*]}]
set_input_delay {*}$outside -max $half_period $config_in
set_input_delay {*}$outside -min 0.0 $config_in
set_output_delay {*}$outside -max $half_period $config_out
set_output_delay {*}$outside -min 0.0 $config_out

# sequencer
set sequencer_in [get_ports {seq_phase[*] seq_raw seq_threshold[*]}]
set_input_delay {*}$outside -max $half_period $sequencer_in
set_input_delay {*}$outside -min 0.0 $sequencer_in
set_output_delay {*}$outside -max $half_period [get_ports seq_done]
set_output_delay {*}$outside -min 0.0 [get_ports seq_done]

# result records and window words
set stream_in [get_ports {rslt_ready wprog_ready}]
set stream_out [get_ports {rslt_valid rslt_data[*] wprog_valid wprog_data[*]}]
set_input_delay {*}$outside -max $half_period $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in
set_output_delay {*}$outside -max $half_period $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out

# reset, released on clk by the top's synchronizer
set_input_delay {*}$outside -max $half_period [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan ports, which carry no functional data
set scan_in_ports [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $half_period $scan_in_ports
set_input_delay {*}$outside -min 0.0 $scan_in_ports
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
