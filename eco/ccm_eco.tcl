# ccm kit-update ECO

source $::env(FLOW_DIR)/ccm/setup.tcl
source $::env(FLOW_DIR)/common/eco.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set update_dir $::env(ECO_KIT_DIR)

# Keep the frozen build read-only
# Each step writes into the ECO folder alone. The swaps and buffers are decided on the frozen database and
# made later on an untouched copy of it, because an extraction drops the router's patch shapes.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "decide"}]
set frozen_odb [file normalize $::env(FROZEN_ODB)]
set build [file normalize $build]
foreach protected [list [file dirname $frozen_odb] [file normalize $root/build/ccm]] {
  if {$build eq $protected} {
    error "eco: ECO folder $build is the frozen build folder"
  }
}
if {![file isfile $frozen_odb]} {
  error "eco: no frozen database $frozen_odb"
}
file mkdir $build/reports
puts "eco: $step, frozen database $frozen_odb, ECO folder $build"
puts "eco: partition views [file dirname $::env(GROUP_LEF)]"

# Ban the updated kit's cells
# setup_top bans them for repair, and swap_vt reads dont_use_cells, so no swap here can pick one either.
source $update_dir/dont_use.tcl
set dont_use_cells [concat $dont_use_cells $kit_update_dont_use]
foreach name $kit_update_dont_use {
  set banned($name) 1
}
puts "eco: [llength $kit_update_dont_use] cells banned by the kit update"

source [file join $::env(FLOW_DIR) .. eco shared.tcl]
source [file join $::env(FLOW_DIR) .. eco widen.tcl]

# Count the banned instances
proc banned_count {} {
  global banned
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists banned([[$inst getMaster] getName])]} {
      incr count
    }
  }
  return $count
}

# Worst slack of a group of clocks, with the total of the negative ones
proc group_slack {pattern scene delay} {
  set worst ""
  set total 0.0
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {![string match $pattern $clock]} {
      continue
    }
    lassign [clock_slack $clock $scene $delay] slack negative
    if {$slack ne "none" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
    set total [expr {$total + $negative}]
  }
  return [list [expr {$worst eq "" ? "none" : $worst}] $total]
}

# Note the figures of one state of the session
# The flow holds every pin to 250 ps of slew, under the kit's own limits, which sign-off reads.
set slew_limit 250
proc note_figures {label} {
  global result slew_limit
  report_top_stage 5_2_eco_$label
  report_partition_clocks 5_2_eco_$label
  foreach {key pattern} {core_clk core_clk mac_clk mac_clk_*} {
    foreach {check scene delay} {setup slow max hold slow min hold_fast fast min} {
      lassign [group_slack $pattern $scene $delay] result($label,$key,$check) result($label,$key,$check,total)
    }
  }
  set result($label,slew) [sta::max_slew_violation_count]
  set_max_transition 1000 [current_design]
  set result($label,slew_kit) [sta::max_slew_violation_count]
  set_max_transition $slew_limit [current_design]
  set result($label,capacitance) [sta::max_capacitance_violation_count]
  lassign [slvt_cells] cells slvt
  set result($label,cells) $cells
  set result($label,slvt) [expr {100.0 * $slvt / $cells}]
  set result($label,banned) [banned_count]
  puts [format "eco: %s: core_clk setup %s ps (SS), hold %s ps (SS) and %s ps (FF), %d pins over %d ps of slew" \
    $label [slack_cell $result($label,core_clk,setup)] [slack_cell $result($label,core_clk,hold)] \
    [slack_cell $result($label,core_clk,hold_fast)] $result($label,slew) $slew_limit]
}

# Keep the figures of one state for the table of a later step
proc save_figures {label} {
  global result build
  set file [open $build/5_2_eco_$label.figures w]
  puts $file [array get result $label,*]
  close $file
}

# Write the figures of two states side by side
proc slack_cell {value} {
  if {[string is double -strict $value]} {
    return [format %.1f $value]
  }
  return $value
}
proc write_table {table before after} {
  global result slew_limit
  set file [open $table w]
  set lines [list [format "%-34s %10s %10s %8s" "worst slack (ps)" $before $after change]]
  foreach key {core_clk mac_clk} {
    foreach {check label} {setup "setup (SS)" hold "hold (SS)" hold_fast "hold (FF)"} {
      set old $result($before,$key,$check)
      set new $result($after,$key,$check)
      set change -
      if {[string is double -strict $old] && [string is double -strict $new]} {
        set change [format %+.1f [expr {$new - $old}]]
      }
      lappend lines [format "%-34s %10s %10s %8s" "$key $label" [slack_cell $old] [slack_cell $new] $change]
    }
    lappend lines [format "%-34s %10.1f %10.1f" "$key setup TNS (SS)" $result($before,$key,setup,total) \
      $result($after,$key,setup,total)]
  }
  foreach {key label} [list slew "pins over $slew_limit ps of slew" slew_kit "pins over the kit's slew limit" \
      capacitance "pins over their capacitance limit" cells "cells" banned "banned instances"] {
    lappend lines [format "%-34s %10d %10d" $label $result($before,$key) $result($after,$key)]
  }
  lappend lines [format "%-34s %10.2f %10.2f" "SLVT share (%)" $result($before,slvt) $result($after,slvt)]
  foreach line $lines {
    puts "eco: $line"
    puts $file $line
  }
  close $file
}

# Put one buffer ahead of a load pin
# The buffer and its net are named apart, so that no net shares a name with a cell.
proc add_buffer {pin cell kind} {
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name eco_$kind -net_name eco_${kind}_net
}

# Worst slack over a register's data pins of one direction, without clock and scan pins
proc register_slack {inst direction property} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == $direction"] {
    if {[get_property $pin lib_pin_name] in {CLK SI SE}} {
      continue
    }
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Make the buffers on the swapped copy, and route their nets
if {$step eq "place"} {
  read_top
  read_db $::env(ECO_SOURCE)
  set ::clock_tree_built 1
  setup_top
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set masters [note_masters]
  set file [open $build/5_2_eco_buffers.txt]
  set buffers [split [string trim [read $file]] \n]
  close $file
  if {![llength $buffers]} {
    puts "eco: no buffers listed, so the swapped copy is the ECO database"
    save_stage $::env(ECO_TARGET)
    exit
  }

  # Add the buffers, each at its load pin
  set dbu [$block getDbUnitsPerMicron]
  set windows {}
  foreach entry $buffers {
    lassign $entry kind pin cell count
    set load [sta::sta_to_db_pin [get_pins $pin]]
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend windows [list [expr {$x - 3 * $dbu}] [expr {$y - $dbu}] [expr {$x + 3 * $dbu}] [expr {$y + $dbu}]]
    for {set copy 0} {$copy < $count} {incr copy} {
      add_buffer $pin $cell $kind
      set buffer [driver_of [$load getNet]]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }

  # Clear the fill within a few microns of each load pin
  # The rest of the rows keep their fill, and so do the wires routed around its decaps.
  set cleared 0
  foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }

  # Take the wires off every net of a new buffer
  set added {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]]} {
      continue
    }
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [llength $added] buffers added, $cleared fill cells cleared, [dict size $nets] routed nets to route again"

  # Legalize the new buffers alone, and route their nets
  # Every other cell is locked, so that only the buffers move into the cleared gaps. Their moves mark their
  # nets for the incremental global route.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -resistance_aware
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Fill the gaps left beside the buffers, then route
  place_fill
  connect_supplies
  detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 20 -verbose 1
  set file [open $build/reports/5_3_eco_drc.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  puts "eco: $markers routing violations left"
  save_stage $::env(ECO_TARGET)
  if {$markers} {
    error "eco: $markers routing violations, see $build/reports/5_3_eco_drc.rpt"
  }
  exit
}

# Time the final database against the figures before the ECO
if {$step eq "table"} {
  read_top
  read_db $build/6_final.odb
  set ::clock_tree_built 1
  setup_top
  read_spef -corner slow $build/6_final.spef
  read_spef -corner fast $build/6_final.spef
  setup_top
  set_propagated_clock [all_clocks]
  set file [open $build/5_2_eco_before.figures]
  array set result [read $file]
  close $file
  note_figures final
  write_table $build/reports/5_2_eco_table.rpt before final
  if {$result(final,banned)} {
    error "eco: $result(final,banned) banned instances in the final database"
  }
  exit
}

# Open the frozen database with the updated RC
read_top
read_db $frozen_odb
set ::clock_tree_built 1
setup_top
set_propagated_clock [all_clocks]
keep_south_nets
set block [ord::get_db_block]
set masters [note_masters]

# Replace the banned instances
# The top's frozen database may hold none, and then nothing is swapped here.
set banned_before [banned_count]
replace_banned

# Extract the routed wires with the updated rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $update_dir/rcx_patterns.rules
write_spef $build/5_2_eco_before.spef
read_spef -corner slow $build/5_2_eco_before.spef
read_spef -corner fast $build/5_2_eco_before.spef

# Read the constraints again so that the port budgets follow the extracted clock arrivals
setup_top
set_propagated_clock [all_clocks]

note_figures before
set result(before,banned) $banned_before

# Hold the SLVT share under 35% of the cells, and leave the port buffers alone
limit_slvt_share port_buffer_*

# Margins of the swaps, in ps
# Threshold swaps keep every cell's outline and pins, so the routed wires stay as they are.
set setup_margin 5
set hold_margin 2

# Drive the slowest clock leaves harder by SLVT
# Sign-off reads clock-pin slew at the typical corner (60 ps), which this session does not load. On
# top-kit-3's leaves the typical slew was 0.79 to 0.82 of the slow one, and the update's capacitance took
# slot_index[15] to 62.7 ps (79.4 ps slow). A register leaf over 72 ps at the slow corner gets an SLVT driver.
set clock_repair_slew 72
set slow_leaves [slow_register_leaves $clock_repair_slew]
puts "eco: [drive_by_slvt $slow_leaves] clock buffers moved to SLVT on [llength $slow_leaves] leaves over\
  $clock_repair_slew ps (slow)"

# Widen the drivers that are SLVT already into the fill beside them
# rel11-signoff-top-eco-3 failed on one clock pin, slot_index[15], at 61.3 ps against 60 at TT: its leaf is
# driven by an SLVT BUFx8 over 33 fF of wire, and no swap is left. Read at TT on that database, a BUFx10
# gives 56.6 ps and a BUFx12 54.5. A leaf still over the repair slew is widened until its loads read 68 ps
# at the slow corner, about 55 ps at TT by the ratio above.
set widen_slew 68
set widened [widen_into_fill [slow_register_leaves $clock_repair_slew] $widen_slew]
set file [open $build/5_2_eco_widened.txt w]
foreach entry $widened {
  puts $file $entry
}
close $file
puts "eco: [llength $widened] clock drivers widened into fill, listed in $build/5_2_eco_widened.txt"

# Speed up the failing setup paths by SLVT
puts "eco: [speed_up_paths 200 $setup_margin] cells moved to SLVT for setup"
lassign [slvt_cells] cells slvt_count

# Mend the pins over their slew limit by threshold swaps
puts "eco: [swap_for_slew $setup_margin] cells swapped for slew"
lassign [slvt_cells] cells slvt_count

# Slow down the hold paths by RVT, launching registers too, while setup keeps its margin
set hold_cells {}
foreach scene {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
    lappend hold_cells {*}[path_cells $path_end]
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {[string first / [get_full_name $pin]] >= 0} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[regexp {^SDF} [[$inst getMaster] getName]]} {
          lappend hold_cells $inst
          break
        }
      }
    }
  }
}
puts "eco: [slow_down_cells $hold_cells $setup_margin] cells moved to RVT for hold"
lassign [slvt_cells] cells slvt_count
if {$slvt_count > $slvt_limit} {
  error "eco: $slvt_count SLVT cells, over the limit of $slvt_limit"
}

# Write the swap list for the untouched copy
write_swaps $masters $build/5_2_eco_swaps.txt
set file [open $build/5_2_eco_swaps.txt]
set swap_count [llength [split [string trim [read $file]] \n]]
close $file
puts "eco: $swap_count cells listed in $build/5_2_eco_swaps.txt"

# Buffers of the ECO, and their limits
# The hold buffer is the flow's own. One RVT BUFx2 adds about 12 ps at FF and 25 ps at SS. A limit of
# zero buffers a pin leaves the ECO to the swaps, so nothing is placed or routed.
set hold_cell BUFx2_ASAP7_75t_R
set skew_cell BUFx2_ASAP7_75t_R
set buffer_limit $::env(ECO_BUFFER_LIMIT)
set buffer_cost 30
set buffers {}

# Delay the clock of the registers that still miss setup
# Buffers go ahead of the register's clock pin while its data input keeps the hold margin and its outputs
# the setup margin. The scan input's hold is left to the hold buffers below. Path ends are read out before
# any other query, since a later query can free them.
set ends {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
  -slack_max 0] {
  lappend ends [get_full_name [get_property $path_end endpoint]]
}
foreach name [lsort -unique $ends] {
  if {![regexp {^(.+)/[^/]+$} $name -> inst] || ![llength [get_pins -quiet $inst/CLK]]} {
    puts "eco: setup endpoint $name has no register clock to delay"
    continue
  }
  set count 0
  while {$count < $buffer_limit && [get_property [get_pins $name] slack_max] < $setup_margin
         && [register_slack $inst input slack_min] > $hold_margin + $buffer_cost
         && [register_slack $inst output slack_max] > $setup_margin + $buffer_cost} {
    add_buffer $inst/CLK $skew_cell skew
    incr count
  }
  if {$count} {
    lappend buffers [list skew $inst/CLK $skew_cell $count]
  }
  puts [format "eco: %s: %d clock buffers, setup %.1f ps" $name $count [get_property [get_pins $name] slack_max]]
}

# Delay the hold endpoints still under margin by buffers ahead of them
set ends {}
foreach scene {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }
}
foreach name [lsort -unique $ends] {
  if {![llength [get_pins -quiet $name]]} {
    puts "eco: hold endpoint $name is a port, left as it is"
    continue
  }
  set count 0
  while {$count < $buffer_limit && [get_property [get_pins $name] slack_min] < $hold_margin
         && [get_property [get_pins $name] slack_max] > $setup_margin + $buffer_cost} {
    add_buffer $name $hold_cell hold
    incr count
  }
  if {$count} {
    lappend buffers [list hold $name $hold_cell $count]
  }
  puts [format "eco: %s: %d hold buffers, hold %.1f ps, setup %.1f ps" $name $count \
    [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
}

# List the buffers for the copy
set file [open $build/5_2_eco_buffers.txt w]
foreach entry $buffers {
  puts $file $entry
}
close $file
puts "eco: [llength $buffers] pins listed in $build/5_2_eco_buffers.txt"

# Estimate the result, with the new buffers' wires unknown
note_figures estimate
save_figures before
write_table $build/reports/5_2_eco_estimate.rpt before estimate
if {$result(estimate,banned)} {
  error "eco: $result(estimate,banned) banned instances are left"
}
