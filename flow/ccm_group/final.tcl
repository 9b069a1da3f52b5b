# ccm_group final database and extracted timing

source $::env(FLOW_DIR)/common/openroad.tcl
set build $::env(BUILD_DIR)
open_stage $build/5_2_eco.odb $::env(SDC_FILE)
connect_supplies
check_placement -verbose

# Write the database and the DEF before extraction, which drops the router's patches
save_stage $build/6_final.odb
write_def $build/6_final.def

# Extract and annotate both corners
extract_corners $build/6_final.spef

# Time the routed block in functional mode
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage 6_final
report_clock_skew -scenes slow > $build/reports/6_final_skew.rpt
report_clock_skew -scenes fast >> $build/reports/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_electrical.rpt

# Report the SRAM clock pins against the registers
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] -filter "is_clock == 1"] {
  puts [format "6_final: %-24s arrival %5.1f ps (slow), slew %4.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
