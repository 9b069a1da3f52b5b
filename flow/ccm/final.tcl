# ccm final database and timing

source $::env(FLOW_DIR)/ccm/setup.tcl
read_top
read_db $build/5_2_eco.odb
set ::clock_tree_built 1
setup_top
set_propagated_clock [all_clocks]

# Rename the nets that share a name with a cell
puts "6_final: [rename_nets_apart_from_cells] nets renamed apart from their cells"

# Write the database and DEF first
# Extraction drops the router's patches, so nothing is written after it.
connect_supplies
save_stage $build/6_final.odb
write_def $build/6_final.def

# Extract and annotate both corners
extract_corners $build/6_final.spef

# Read the constraints again on the extracted clock tree
setup_top
set_propagated_clock [all_clocks]
report_top_stage 6_final
report_check_types -max_slew -max_capacitance -violators >> $build/reports/6_final.rpt
report_partition_clocks 6_final
report_clock_skew -scenes slow > $build/reports/6_final_skew.rpt
report_clock_skew -scenes fast >> $build/reports/6_final_skew.rpt
