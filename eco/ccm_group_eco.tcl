# ccm_group kit-update ECO

source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/common/eco.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set update_dir $::env(KIT_UPDATE_DIR)
set sdc $::env(SDC_FILE)

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Keep the frozen build read-only
# The swaps are decided here and applied later to an untouched copy of the frozen database, so this
# session writes reports, a SPEF and the swap list, all of them into the ECO folder.
set frozen_odb [file normalize [env_or FROZEN_ODB $root/build/ccm_group/6_final.odb]]
set build [file normalize [env_or ECO_BUILD $root/build/ccm_group_eco]]
foreach protected [list [file dirname $frozen_odb] [file normalize $root/build/ccm_group]] {
  if {$build eq $protected} {
    error "eco: ECO_BUILD $build is the frozen build folder"
  }
}
if {![file isfile $frozen_odb]} {
  error "eco: no frozen database $frozen_odb"
}
set ::env(BUILD_DIR) $build
file mkdir $build/reports
puts "eco: frozen database $frozen_odb, ECO folder $build"

# Read the kit at three corners
# Sign-off limits the clock-pin slew at the typical corner.
source $kit_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
define_corners slow typical fast
foreach {corner kit_corner} {slow SS typical TT fast FF} {
  foreach lib [kit_libs $kit_corner $vt_tags] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $sram_lib
}

# Ban the updated kit's cells
# swap_vt and repair read dont_use_cells, so no later step can pick a banned cell.
source $update_dir/dont_use.tcl
set dont_use_cells [concat $dont_use_cells $kit_update_dont_use]
foreach name $kit_update_dont_use {
  set banned($name) 1
}
puts "eco: [llength $kit_update_dont_use] cells banned by the kit update"

# Open the frozen database with the updated RC
read_db $frozen_odb
set ::clock_tree_built 1
setup_design $sdc
source $update_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set masters [note_masters]

source [file join $::env(FLOW_DIR) .. eco shared.tcl]

# Replace the banned instances
replace_banned

# Extract the routed wires with the updated rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $update_dir/rcx_patterns.rules
write_spef $build/5_2_eco_before.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/5_2_eco_before.spef
}

# Read the constraints again so that the port budgets follow the extracted clock arrivals
read_sdc $sdc

# Endpoints of the two paths at risk, as the capacitance study names them
set deletion_loop [get_pins {u_decision.occupancy_q*/D u_decision.read_pointer_q*/D u_decision.in_frame_q*/D}]
set segment_lanes [concat [get_pins {seg_data*/D seg_ctrl*/D seg_chan*/D seg_err*/D seg_valid*/D}] \
  [get_ports {seg_data[*] seg_ctrl[*] seg_chan[*] seg_err[*] seg_valid}]]
puts "eco: deletion_loop [llength $deletion_loop] endpoints, segment_lanes [llength $segment_lanes] endpoints"

proc worst_to {endpoints scene delay} {
  set paths [find_timing_paths -to $endpoints -scenes $scene -path_delay $delay -sort_by_slack]
  if {![llength $paths]} {
    error "eco: no $delay path to [llength $endpoints] endpoints at $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

# Note the figures of one state of the session
# Sign-off allows 60 ps of clock-pin slew at the typical corner.
set clock_slew_limit 60
proc note_figures {label} {
  global result deletion_loop segment_lanes clock_slew_limit
  report_stage 5_2_eco_$label
  foreach clock {core_clk mac_clk} {
    set result($label,$clock,setup) [lindex [clock_slack $clock slow max] 0]
    set result($label,$clock,hold) [lindex [clock_slack $clock fast min] 0]
    set result($label,$clock,hold_slow) [lindex [clock_slack $clock slow min] 0]
  }
  foreach group {deletion_loop segment_lanes} {
    set result($label,$group,setup) [worst_to [set $group] slow max]
    set result($label,$group,hold) [worst_to [set $group] fast min]
  }
  lassign [slow_clock_nets $clock_slew_limit] worst nets
  set over 0
  dict for {net pins} $nets {
    incr over $pins
  }
  set result($label,slew) [sta::max_slew_violation_count]
  set result($label,clock_slew) $worst
  set result($label,clock_over) $over
  lassign [slvt_cells] cells slvt
  set result($label,slvt) [expr {100.0 * $slvt / $cells}]
  puts [format "eco: %s: worst clock-pin slew %.1f ps (typical), %d register clock pins over %d ps" \
    $label $worst $over $clock_slew_limit]
}
note_figures before

# Hold the SLVT share under 35% of the cells
limit_slvt_share

# Margins of the repair, in ps
# Threshold swaps keep every cell's outline and pins, so the routed wires stay as they are.
set clock_repair_slew 55
set setup_margin 5
set hold_margin 2

# Drive the slow clock nets harder by SLVT
lassign [slow_clock_nets $clock_repair_slew] worst slow_nets
puts "eco: [drive_by_slvt [dict keys $slow_nets]] clock buffers moved to SLVT"

# Speed up the failing setup paths by SLVT
puts "eco: [speed_up_paths 100 $setup_margin] cells moved to SLVT for setup"
lassign [slvt_cells] cells slvt_count

# Slow down the hold paths under margin by RVT, while setup keeps its margin
set hold_cells {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $hold_margin] {
  lappend hold_cells {*}[path_cells $path_end]
}
puts "eco: [slow_down_cells $hold_cells $setup_margin] cells moved to RVT for hold"
lassign [slvt_cells] cells slvt_count

# Mend the SRAM reads under the hold margin at SS on their capture clocks
# The SRAM's typical-only view leaves its reads worst in hold at SS.
set read_ends [macro_read_ends [find_timing_paths -path_delay min -scenes slow -group_path_count 100 \
  -endpoint_path_count 1 -slack_max $hold_margin]]
puts "eco: [advance_capture_clocks $read_ends $setup_margin $hold_margin] capture clock buffers moved to SLVT for SRAM read hold"

# Mend the pins over their slew limit by threshold swaps
puts "eco: [swap_for_slew $setup_margin] cells swapped for slew"
lassign [slvt_cells] cells slvt_count
if {$slvt_count > $slvt_limit} {
  error "eco: $slvt_count SLVT cells, over the limit of $slvt_limit"
}
note_figures after

# List the clock nets still over the sign-off slew
lassign [slow_clock_nets $clock_slew_limit] worst slow_nets
dict for {net pins} $slow_nets {
  set driver [driver_of $net]
  set master [expr {$driver eq "" ? "a port" : [[$driver getMaster] getName]}]
  puts "eco: [$net getName], $pins register clock pins over $clock_slew_limit ps, driven by $master"
}

# Count the banned instances left
set left 0
foreach inst [$block getInsts] {
  if {[info exists banned([[$inst getMaster] getName])]} {
    incr left
  }
}
puts "eco: $left banned instances left"

# Write the swap list for the untouched copy
write_swaps $masters $build/5_2_eco_swaps.txt
set file [open $build/5_2_eco_swaps.txt]
set swap_count [llength [split [string trim [read $file]] \n]]
close $file
puts "eco: $swap_count cells listed in $build/5_2_eco_swaps.txt"

# Report before and after side by side
set table $build/reports/5_2_eco_table.rpt
set file [open $table w]
set lines [list [format "%-30s %10s %10s %8s" "worst slack (ps)" before after change]]
foreach key {core_clk mac_clk deletion_loop segment_lanes} {
  foreach {check corner} {setup SS hold FF hold_slow SS} {
    if {![info exists result(before,$key,$check)]} {
      continue
    }
    set before $result(before,$key,$check)
    set after $result(after,$key,$check)
    set check [lindex [split $check _] 0]
    if {[string is double -strict $before] && [string is double -strict $after]} {
      lappend lines [format "%-30s %10.1f %10.1f %+8.1f" "$key $check ($corner)" $before $after [expr {$after - $before}]]
    } else {
      lappend lines [format "%-30s %10s %10s %8s" "$key $check ($corner)" $before $after -]
    }
  }
}
lappend lines [format "%-30s %10d %10d" "pins over their slew limit" $result(before,slew) $result(after,slew)]
lappend lines [format "%-30s %10.1f %10.1f" "clock-pin slew (TT, ps)" $result(before,clock_slew) $result(after,clock_slew)]
lappend lines [format "%-30s %10d %10d" "clock pins over $clock_slew_limit ps" $result(before,clock_over) $result(after,clock_over)]
lappend lines [format "%-30s %10.2f %10.2f" "SLVT share (%)" $result(before,slvt) $result(after,slvt)]
foreach line $lines {
  puts "eco: $line"
  puts $file $line
}
close $file
if {$left} {
  error "eco: $left banned instances are left"
}
