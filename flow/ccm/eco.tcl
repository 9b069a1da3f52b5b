# ccm routed-database ECO

source $::env(FLOW_DIR)/ccm/setup.tcl
source $::env(FLOW_DIR)/common/eco.tcl
read_top
read_db $build/5_route.odb
set ::clock_tree_built 1
setup_top
set_propagated_clock [all_clocks]
keep_south_nets
set block [ord::get_db_block]

# Rename the nets that share a name with a cell
# Left alone, the delay chain's wires went unannotated. The final stage renames them the same way.
rename_nets_apart_from_cells

# Extract the routed wires, and read the constraints again on the extracted tree
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/5_2_eco_before.spef
read_spef -corner slow $build/5_2_eco_before.spef
read_spef -corner fast $build/5_2_eco_before.spef
setup_top
set_propagated_clock [all_clocks]
report_top_stage 5_2_eco_before
report_partition_clocks 5_2_eco_before

set masters [note_masters]

# Margins of this stage, in ps
# Threshold swaps keep every cell's outline and pins, so the routed wires stay as they are and nothing is
# placed or routed again. On the routed partition, rerouting three split clock nets made the detailed
# router take up every net, so no cell is added here.
set balance_limit 15
set setup_margin 5

# Hold target of this stage, in ps
# Sign-off extracts the wires again and reads some hold paths at FF a few ps below this session, so the
# stage leaves that much above zero.
set hold_margin 5

# Gap between the partitions' registers and the top's at one corner
proc register_gap {scene} {
  lassign [core_clock_arrivals $scene] registers partitions
  return [expr {[mean [lmap times [dict values $partitions] {lindex $times 1}]] - [mean $registers]}]
}

# Clock buffers of the register tree, level by level from the delay chain down
# Clock gates are passed through but not swapped.
set core_net [$block findNet core_clk]
set level {}
foreach iterm [$core_net getITerms] {
  if {[[$iterm getInst] getName] ne "partition_clk_root"} {
    lappend level [$iterm getInst]
  }
}
set levels {}
while {[llength $level]} {
  lappend levels $level
  set next {}
  foreach inst $level {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        set cell [$sink getInst]
        if {$cell ne $inst && [regexp {^(BUF|INV|ICG)} [[$cell getMaster] getName]] && ![$sink isOutputSignal]} {
          lappend next $cell
        }
      }
    }
  }
  set level [lsort -unique $next]
}
set tree_cells [llength [concat {*}$levels]]
puts "5_2_eco: register tree of [llength $levels] levels, $tree_cells cells"

# Slow the register tree by RVT, from its root down, until it meets the partitions at the fast corner
# Extracted, the H-tree to the partitions is slower and the register tree faster than global routing
# estimated, so the top's registers ran ahead of the partitions' (95 ps at SS, 107 ps at FF), the
# responses missed setup and the requests missed hold. RVT slows the tree less at FF than at SS, so the
# top's registers may fall up to 50 ps behind at SS, which only the requests' setup pays for (top-eco-1
# missed it by 14.8 ps with the top 70 ps behind).
set swapped 0
foreach level $levels {
  set slow_gap [register_gap slow]
  set fast_gap [register_gap fast]
  puts [format "5_2_eco: %d register tree cells in RVT, top registers %.1f ps (SS) and %.1f ps (FF) before the partitions' registers" \
    $swapped $slow_gap $fast_gap]
  if {$fast_gap <= $balance_limit || $slow_gap <= -50} {
    break
  }
  foreach inst $level {
    incr swapped [swap_vt $inst R]
  }
}
puts [format "5_2_eco: %d register tree cells in RVT, top registers %.1f ps (SS) and %.1f ps (FF) before the partitions' registers" \
  $swapped [register_gap slow] [register_gap fast]]

# Drive the slowest register leaves harder by SLVT
# Sign-off limits clock-pin slew to 60 ps at the typical corner, which this session does not load. The
# release 1.0 top kept 1.0 ps of it (slot_index[15], 59.0 ps), and its leaves' typical slew is about 0.8 of
# the slow one, so a register leaf over 72 ps at the slow corner gets an SLVT driver, as in the kit-update ECO.
set slow_leaves [slow_register_leaves 72]
puts "5_2_eco: [drive_by_slvt $slow_leaves] clock buffers moved to SLVT on [llength $slow_leaves] leaves over 72 ps (slow)"

# Speed up the data paths still under margin by SLVT
puts "5_2_eco: [speed_up_paths 200 $setup_margin] cells moved to SLVT for setup"

# Slow down the hold paths by RVT, launching registers too, while setup keeps its margin
# Both corners are searched. A scan hop from an ungated register to one behind a clock gate missed hold by
# 4.9 ps at SS alone (signoff-top-7), where the gated branch runs furthest behind.
set cells {}
foreach scene {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
    set pins [[$path_end path] pins]
    lappend cells {*}[path_cells $path_end]
    foreach pin [lrange $pins 1 end] {
      if {[string first / [get_full_name $pin]] >= 0} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[regexp {^SDF} [[$inst getMaster] getName]] && [lsearch -exact $cells $inst] < 0} {
          lappend cells $inst
          break
        }
      }
    }
  }
}
puts "5_2_eco: [slow_down_cells $cells $setup_margin 250] cells moved to RVT for hold"

# Mend the hold paths still under the target at FF on their capture registers
# Where the data side is RVT already or has no setup slack to give, the capture side is taken. The capture
# register's clock driver goes to SLVT where the paths into its registers keep the setup margin and the paths
# they launch the hold target, and then the register itself goes to RVT, whose hold time at FF is shorter,
# where its inputs and outputs keep the setup margin and its hold improves. Only registers clocked after the
# mean of the top's registers at both corners are advanced, so that no port register moves away from the
# mean that sign-off's port skew counts from.
proc hold_short_ends {margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin] {
    set endpoint [get_property $path_end endpoint]
    if {[string first / [get_full_name $endpoint]] >= 0} {
      lappend ends $endpoint
    }
  }
  return $ends
}
proc late_ends {endpoints} {
  set means {}
  foreach scene {slow fast} {
    dict set means $scene [mean [lindex [core_clock_arrivals $scene] 0]]
  }
  set late {}
  foreach endpoint $endpoints {
    set clock_pin [lindex [lmap pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
      expr {[get_property $pin lib_pin_name] eq "CLK" ? [get_full_name $pin] : [continue]}
    }] 0]
    if {$clock_pin eq ""} {
      continue
    }
    set after 1
    foreach scene {slow fast} {
      set arrival [lindex [clock_arrival $clock_pin $scene] 1]
      if {$arrival eq "-" || $arrival <= [dict get $means $scene]} {
        set after 0
      }
    }
    if {$after} {
      lappend late $endpoint
    }
  }
  return $late
}
puts "5_2_eco: [advance_capture_clocks [late_ends [hold_short_ends $hold_margin]] $setup_margin $hold_margin] capture clock buffers moved to SLVT for hold"

set register_swaps 0
foreach endpoint [hold_short_ends $hold_margin] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
  set hold_before [get_property $endpoint slack_min]
  set before [$inst getMaster]
  if {![regexp {^(DFF|SDF)} [$before getName]] || ![swap_vt $inst R]} {
    continue
  }
  set setup [lmap pin [get_pins -of_objects [get_cells [$inst getName]]] {
    expr {[get_property $pin lib_pin_name] eq "CLK" ? [continue] : [get_property $pin slack_max]}
  }]
  if {[tcl::mathfunc::min {*}$setup] < $setup_margin || [get_property $endpoint slack_min] <= $hold_before} {
    $inst swapMaster $before
  } else {
    incr register_swaps
  }
}
puts "5_2_eco: $register_swaps capture registers moved to RVT for hold"
set short_ends [hold_short_ends $hold_margin]
puts "5_2_eco: [llength $short_ends] endpoints under the hold target at FF"
foreach endpoint [lrange $short_ends 0 19] {
  puts [format "5_2_eco: %s hold %.1f ps at FF" [get_full_name $endpoint] [get_property $endpoint slack_min]]
}

# Drive the loads near the kit's slew limit harder by SLVT
# The stage's own limit of 250 ps leaves hundreds of pins just over it, so only pins over 300 ps, 20 ps
# under the kit's 320, are taken. A detoured net of 46 fF behind an INVx4 reached 438 ps at SS.
set slew_swaps 0
foreach entry [slew_violators 300] {
  set driver [driver_of [[sta::sta_to_db_pin [lindex $entry 0]] getNet]]
  if {$driver ne ""} {
    incr slew_swaps [swap_vt $driver SL]
  }
}
puts "5_2_eco: $slew_swaps drivers moved to SLVT for slew"

# Drive the partition pins near their views' limit harder by SLVT
# Every data input of the partition's view carries a 40 ps transition limit. Extracted, the scan_en wires
# of all eight partitions passed it by up to 3.8 ps at SS (b3-signoff-top-1), where the global route's
# estimate had met it, so a driver whose partition pin is over 38 ps at the slow corner is moved to SLVT.
set pin_swaps 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ccm_group"] -filter "direction == input"] {
  if {![regexp {/(core_clk|mac_clk)$} [get_full_name $pin]] && [get_property $pin slew_max] > 38} {
    set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne ""} {
      incr pin_swaps [swap_vt $driver SL]
    }
  }
}
puts "5_2_eco: $pin_swaps drivers of partition pins moved to SLVT for slew"
report_top_stage 5_2_eco
report_partition_clocks 5_2_eco
write_swaps $masters $build/5_2_eco_swaps.txt
