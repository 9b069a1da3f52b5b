# ccm shift-mode hold swaps

source $::env(FLOW_DIR)/ccm/setup.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/shift.tcl
use_shift_libs [file normalize $build/../kit/shift_ccm]

# Open the routed top with the functional session's swaps
read_top
read_db $build/5_route.odb
set block [ord::get_db_block]
rename_nets_apart_from_cells
set file [open $build/5_2_eco_swaps.txt]
set functional [split [string trim [read $file]] \n]
close $file
foreach line $functional {
  if {$line ne ""} {
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
}
set ::clock_tree_built 1
setup_design $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# Read the wires that the functional session extracted
# Threshold swaps move no wire, so that session's parasitics still hold.
read_spef -corner slow $build/5_2_eco_before.spef
read_spef -corner fast $build/5_2_eco_before.spef
report_top_stage 5_2_eco_shift_before

# Slow down the shift hold paths under margin by RVT
# Functional mode sets the scan ports false, so the functional session never sees a scan input's hold at
# a partition pin. scan_in[4] to u_group0/scan_in[4] missed it by 2.4 ps at FF (b3-signoff-top-1).
set masters [note_masters]
set hold_margin 2
set cells {}
foreach scene {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
    lappend cells {*}[path_cells $path_end]
  }
}
puts "5_2_eco_shift: [slow_down_cells $cells 5] cells moved to RVT for shift hold"
report_top_stage 5_2_eco_shift

# Add these swaps to the functional session's list
write_swaps $masters $build/5_2_eco_shift_swaps.txt
set file [open $build/5_2_eco_swaps.txt a]
puts -nonewline $file [exec cat $build/5_2_eco_shift_swaps.txt]
close $file
