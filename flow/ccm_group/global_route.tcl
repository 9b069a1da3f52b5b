# ccm_group global route and timing repair

source $::env(FLOW_DIR)/common/openroad.tcl
set build $::env(BUILD_DIR)
open_stage $build/4_cts.odb $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route on M2 to M6
# A quarter of the tracks of M2 and M3 is held back, as in the platform's own setting, and 15% on M4 to
# M6, which are a third used or less. With a quarter on every layer, the clock nets on M2 and M3 left 10
# overflows on M3 and M5. Clock nets stay on M2 to M6: kept on M4 to M6, detailed routing had 3 spacing
# violations left on M3 after 53 iterations (group-route-5). The clock tree stage keeps the leaves short.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# Read the constraints with global route parasitics
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage 5_1_groute_unrepaired

# Repair slew and capacitance, then timing, rerouting what moved
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt

# Fill every gap before detailed routing
place_fill
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
report_stage 5_1_groute

# Report clock-pin slew at the slow corner
# Sign-off judges 60 ps at TT, which the slow corner's figure bounds from above.
set worst 0.0
set over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 60} {
    incr over
  }
}
puts [format "5_1_groute: worst clock-pin slew %.1f ps (slow), %d pins over 60 ps" $worst $over]
save_stage $build/5_1_groute.odb
