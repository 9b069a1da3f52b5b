# ccm_group shift-mode hold swaps

source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/shift.tcl
set build $::env(BUILD_DIR)
use_shift_libs [file normalize $build/../kit/shift_ccm_group]

# Open the routed block with the functional session's swaps
read_kit
read_db $build/5_route.odb
set block [ord::get_db_block]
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

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/5_2_eco_shift.spef
read_spef -corner slow $build/5_2_eco_shift.spef
read_spef -corner fast $build/5_2_eco_shift.spef
report_stage 5_2_eco_shift_before

# Slow down the shift hold paths under margin by RVT, launching registers too
# A synchronizer's first stage takes its data straight from the other clock's register, so that register
# is the only cell on the path. The shift period leaves such registers nanoseconds of setup, and each
# functional path through a swapped cell is read again by the final stage and by sign-off.
set masters [note_masters]
set hold_margin 2
set cells {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $hold_margin] {
  lappend cells {*}[path_cells $path_end]
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[string first / [get_full_name $pin]] >= 0} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend cells $inst
        break
      }
    }
  }
}
puts "5_2_eco_shift: [slow_down_cells $cells 5] cells moved to RVT for shift hold"
report_stage 5_2_eco_shift

# Add these swaps to the functional session's list
set file [open $build/5_2_eco_swaps.txt a]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $file [list [$inst getName] $master]
  }
}
close $file
