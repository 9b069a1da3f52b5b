# ccm scan shift hold repair

source $::env(FLOW_DIR)/ccm/setup.tcl
source $::env(FLOW_DIR)/common/shift.tcl
set shift_sdc $::env(SHIFT_SDC_FILE)
use_shift_libs [file normalize $build/../kit/shift_ccm]

# Open the tree in shift mode
# The estimate skips ideal clock nets, so the clocks are propagated before it.
read_top
read_db $build/4_1_cts.odb
setup_design $shift_sdc
correlate_wire_rc
set_max_transition 250 [current_design]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
keep_south_nets

# Repair hold on the scan paths
# The top has no mac_clk registers, so each partition's mac_clk chain takes its scan input against the
# clock edge at the port, a whole partition tree ahead of the chain's first flop. Functional mode sets
# the scan ports false, so only this mode sees that hold.
repair_timing -hold -hold_margin 15 -max_utilization 60 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_top_stage 4_cts_shift
save_stage $build/4_cts.odb
