# ccm scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
# Every clock port is driven at the tester's shift rate.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 100 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
for {set group 0} {$group < 8} {incr group} {
  create_clock -name mac_clk_$group -period 10000 [get_ports mac_clk_$group]
  set_clock_uncertainty -setup 100 [get_clocks mac_clk_$group]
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

# Shift mode
# The scan enable is held high, so every scan flop takes SI and the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Ports of each group
for {set group 0} {$group < 8} {incr group} {
  set outside [at_mean_arrival mac_clk_$group]
  set group_inputs [get_ports [list pcs${group}_* scan_in\[[expr {5 * $group + 4}]\]]]
  set group_outputs [get_ports scan_out\[[expr {5 * $group + 4}]\]]
  set_input_delay {*}$outside -max 5000 $group_inputs
  set_input_delay {*}$outside -min 0 $group_inputs
  set_output_delay {*}$outside -max 5000 $group_outputs
  set_output_delay {*}$outside -min 0 $group_outputs
}

# Core ports
set core_scan {}
for {set bit 0} {$bit < 42} {incr bit} {
  if {$bit >= 40 || $bit % 5 != 4} {
    lappend core_scan $bit
  }
}
set core_inputs [get_ports [concat {cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready} \
  [lmap bit $core_scan {string cat scan_in\[ $bit \]}]]]
set core_outputs [get_ports [concat {seg* cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last} \
  [lmap bit $core_scan {string cat scan_out\[ $bit \]}]]]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 5000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 5000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Raw resets
# Each reset port feeds only two-flop reset synchronizers, in the top and in every partition, so it is
# asynchronous to their clocks. The path is bounded to one core period and has no hold check.
set reset_ports [get_ports {core_rst_n mac_rst_n_*}]
set_max_delay 941 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
