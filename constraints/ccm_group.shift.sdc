# ccm_group scan shift mode

# Clocks
# The tester drives every clock port at 10 ns in phase, so the two domains are timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mac_clk -period 10000 [get_ports mac_clk]
set_clock_uncertainty -setup 100 [get_clocks {core_clk mac_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk mac_clk}]

# Shift enabled
# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The FIFO macros have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# South edge, mac_clk
# The tester gives every port half of the shift period.
set south_inputs [get_ports {pcs_data[*] pcs_ctrl[*] pcs_chan[*] pcs_valid mac_rst_n scan_in[4]}]
set_input_delay {*}[at_mean_arrival mac_clk] -max 5000 $south_inputs
set_input_delay {*}[at_mean_arrival mac_clk] -min 0 $south_inputs
set_output_delay {*}[at_mean_arrival mac_clk] -max 5000 [get_ports {scan_out[4]}]
set_output_delay {*}[at_mean_arrival mac_clk] -min 0 [get_ports {scan_out[4]}]

# North edge, core_clk
set north_inputs [get_ports {slot_valid slot_index[*] reg_valid reg_write reg_addr[*] reg_wdata[*] core_rst_n
  scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set north_outputs [get_ports {seg_valid seg_data[*] seg_ctrl[*] seg_chan[*] seg_err[*] reg_rvalid reg_rdata[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 5000 $north_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $north_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 5000 $north_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $north_outputs

# Clock domain crossings
# Every mac_clk to core_clk path and back ends on the D pin of a synchronizer's first stage or of the
# channel mode register, which scan_en holds on its scan input in shift, so no shift captures it. The
# clocks are in phase here only for the chains, and core_clk reaches these flops through the top's tree
# a few hundred ps after mac_clk does, so each crossing keeps the functional bound and no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_pins {u_write_gray_sync.meta_q*/D}]
set_false_path -hold -from [get_clocks mac_clk] -to [get_pins {u_write_gray_sync.meta_q*/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_read_gray_sync.meta_q*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_read_gray_sync.meta_q*/D}]

# Flush handshake and overflow toggles
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_flush_request_sync.meta_q*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_flush_request_sync.meta_q*/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_pins {u_flush_ack_sync.meta_q*/D}]
set_false_path -hold -from [get_clocks mac_clk] -to [get_pins {u_flush_ack_sync.meta_q*/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_pins {u_mac_request_sync.meta_q*/D}]
set_false_path -hold -from [get_clocks mac_clk] -to [get_pins {u_mac_request_sync.meta_q*/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_pins {u_overflow_sync.meta_q*/D}]
set_false_path -hold -from [get_clocks mac_clk] -to [get_pins {u_overflow_sync.meta_q*/D}]

# The channel mode register loads only on the synchronized flush request
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_write_side.mode_q*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_write_side.mode_q*/D}]
