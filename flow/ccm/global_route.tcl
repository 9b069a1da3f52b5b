# ccm global route and timing repair

source $::env(FLOW_DIR)/ccm/setup.tcl
read_top
read_db $build/4_cts.odb
set ::clock_tree_built 1
setup_top
set_propagated_clock [all_clocks]
keep_south_nets

# Legalize once before any buffer goes in
# insert_buffer -location legalizes through the detailed placer, which crashes (SIGFPE in pointOffMacro) in
# a session where detailed_placement has not yet run.
detailed_placement

# Route on M2 to M7, and clocks on M4 to M7
# A fifth of each layer's tracks is held back. With a quarter, as in the platform's own setting, the
# resistance-aware maze router stopped on a lane wire with GRT-0183 (heap underflow), a known fault of
# its 3D stage. Global route stops with an error while any overflow is left. The clock layer range alone
# did not keep the H-tree off the thin layers: its west branches detoured over M2 to M5 where the lane
# wires cross the band's bottom, and groups 0 to 3 were clocked up to 107 ps after groups 4 to 7.
# Resistance-aware routing keeps every branch on M5 and M6, and the eight pins within 4 ps of each
# other. Every later reroute uses it too.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose -resistance_aware

# Balance the register tree again on the routed clock nets
estimate_parasitics -global_routing
balance_register_tree -global_routing

estimate_parasitics -global_routing
setup_top
set_propagated_clock [all_clocks]
report_top_stage 5_1_groute_unrepaired
report_partition_clocks 5_1_groute_unrepaired

# Clock the port registers far ahead of the rest later
delay_early_port_registers 40 -global_routing

# Repair slew and capacitance, then timing, rerouting what moved
# With margins of 10%, one inverter drove a 46 fF net that detailed routing detoured, to 401 ps of slew
# against 320 (signoff-top-6): the margins are 25% and 20%.
repair_design -slew_margin 25 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $build/reports/5_1_congestion_design.rpt

# Setup with a margin, then useful skew for what is left short of it, then hold
# The useful skew aims at 45 ps: the correlated estimate still spreads by about 35 ps either way against
# extraction (rc-correlation-1), and the kit update's 8% more wire capacitance cost the band's longest
# path 39 ps at SS (top-kit-1), where every buffer is SLVT already and threshold swaps cannot mend it.
# With a hold margin of 5 ps the routed top missed hold by up to 5.1 ps (signoff-top-6); flat timing reads
# hold inside a partition a few ps worse again, so the margin is 15 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 60
skew_short_setup_ends 45 -global_routing
repair_timing -hold -hold_margin 15 -max_utilization 60
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $build/reports/5_1_congestion_timing.rpt

# Repair slew and capacitance once more on the nets that timing repair and its reroute changed
# Without it the stage left 74 nets over their limits on its own estimate, among them the partition data
# pin u_group3/reg_wdata[15] at 65.4 ps against the 40 ps of the partition's view: its repeater, sized
# for the first routes, drove a longer one. Extracted, the pin was at 50.8 ps (rel11-signoff-top-1). The
# same repair on that database fixed all 74 with 48 buffers and left the pin at 18.7 ps.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin 25 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $build/reports/5_1_congestion_slew.rpt

# Fill every gap before detailed routing
place_fill
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
report_top_stage 5_1_groute
report_check_types -max_slew -max_capacitance -violators >> $build/reports/5_1_groute.rpt
report_partition_clocks 5_1_groute
save_stage $build/5_1_groute.odb
