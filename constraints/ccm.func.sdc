# ccm functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MAC clocks, one for each group
for {set group 0} {$group < 8} {incr group} {
  create_clock -name mac_clk_$group -period 2560 [get_ports mac_clk_$group]
  set_clock_uncertainty -setup 75 [get_clocks mac_clk_$group]
  set_clock_uncertainty -hold 10 [get_clocks mac_clk_$group]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The partitions' earliest clock-to-output
# A partition's timing model holds one value for each clock-to-output arc, its latest arrival, and hold reads
# that value too. Each copy's delay arcs take an early derate of the partition's own early derate (0.95) times
# the early ratio that its views state, the earliest arrival over the latest, worst over every output, edge
# and corner (0.9322 at SS on the views of release 1.0's partition, run views-early-1), so 0.95 x 0.9322 =
# 0.886 at most. make views-early checks this factor against the views that a build writes.
set_timing_derate -early 0.88 -cell_delay [get_cells -filter "ref_name == ccm_group" *]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Functional mode
# The scan enable is held low, so the scan flops capture their functional input.
set_case_analysis 0 [get_ports scan_en]

# PCS inputs
for {set group 0} {$group < 8} {incr group} {
  set outside [at_mean_arrival mac_clk_$group]
  set pcs_ports [get_ports pcs${group}_*]
  set_input_delay {*}$outside -max 1000 $pcs_ports
  set_input_delay {*}$outside -min 0 $pcs_ports
}

# Segment lanes
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 470 [get_ports seg*]
set_output_delay {*}$outside -min 0 [get_ports seg*]

# Configuration streams
set cfg_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last}]
set_input_delay {*}$outside -max 400 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 400 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Scan ports
# Each bit keeps a delay against the clock of its chain, so the ports stay clocked. Bit 5g+4 is the mac_clk
# chain of group g, every other bit a core_clk chain.
set core_scan {}
for {set bit 0} {$bit < 42} {incr bit} {
  if {$bit >= 40 || $bit % 5 != 4} {
    lappend core_scan $bit
    continue
  }
  set outside [at_mean_arrival mac_clk_[expr {$bit / 5}]]
  set scan_in [get_ports "scan_in\[$bit\]"]
  set scan_out [get_ports "scan_out\[$bit\]"]
  set_input_delay {*}$outside -max 100 $scan_in
  set_input_delay {*}$outside -min 0 $scan_in
  set_output_delay {*}$outside -max 100 $scan_out
  set_output_delay {*}$outside -min 0 $scan_out
}
set outside [at_mean_arrival core_clk]
set scan_in [get_ports [lmap bit $core_scan {string cat scan_in\[ $bit \]}]]
set scan_out [get_ports [lmap bit $core_scan {string cat scan_out\[ $bit \]}]]
set_input_delay {*}$outside -max 100 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 100 $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# Scan paths out of use
# With the scan enable low no flop takes its scan input, and the tester ignores scan_out, so no data moves
# between the scan ports and the chains in this mode. A chain runs from the west edge to the farthest
# partition, about 700 um, which one core cycle cannot cover. The shift mode times these paths.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Raw resets
# Each reset port feeds only two-flop reset synchronizers, in the top and in every partition, so it is
# asynchronous to their clocks. The path is bounded to one core period and has no hold check.
set reset_ports [get_ports {core_rst_n mac_rst_n_*}]
set_max_delay 941 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
