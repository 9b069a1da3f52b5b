# ccm routed-database ECO

source $::env(FLOW_DIR)/ccm/setup.tcl
read_top
read_db $build/5_route.odb
set ::clock_tree_built 1
setup_top
set_propagated_clock [all_clocks]
keep_south_nets
set block [ord::get_db_block]

# Rename the nets that share a name with a cell
# insert_buffer numbers the delay chain's buffers and their output nets alike, and the SPEF reader then
# looks for the nodes of such a net on the cell, so the chain's wires went unannotated. The final stage
# renames them the same way in the database it writes.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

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

# Note every cell's master, to list the swaps at the end
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Margins of this stage, in ps
# Threshold swaps keep every cell's outline and pins, so the routed wires stay as they are and nothing is
# placed or routed again. On the routed partition, rerouting three split clock nets made the detailed
# router take up every net, so no cell is added here.
set balance_limit 15
set setup_margin 5

# Swap a cell to another threshold flavour of the same layout
proc swap_vt {inst to} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> stem from] || $from eq $to} {
    return 0
  }
  set master [[ord::get_db] findMaster $stem$to]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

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
# estimated, so the top's registers ran ahead of the partitions' (95 ps at SS, 100 ps at FF), the
# responses missed setup and the requests missed hold. RVT slows the tree less at FF than at SS, so the
# top's registers may fall up to 50 ps behind at SS, which only the requests' setup pays for (about
# 55 ps of slack when balanced, top-eco-1).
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

# Cells of a path's data part
# The path lists its pins from the endpoint back to the clock source, so the walk stops at the port,
# partition or register that launches it.
proc path_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[string first / [get_full_name $pin]] < 0} {
      break
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [regexp {^(S?DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
      break
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Speed up the data paths still under margin by SLVT
set swaps 0
for {set round 0} {$round < 20} {incr round} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
    lappend cells {*}[path_cells $path_end]
  }
  set swapped 0
  foreach inst [lsort -unique $cells] {
    incr swapped [swap_vt $inst SL]
  }
  incr swaps $swapped
  if {!$swapped} {
    break
  }
}
puts "5_2_eco: $swaps cells moved to SLVT for setup"

# Slow down the hold paths by RVT, launching registers too, while setup keeps its margin
set cells {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 500 -endpoint_path_count 1 \
  -slack_max 2] {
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
set hold_swaps 0
foreach inst [lsort -unique $cells] {
  set before [$inst getMaster]
  if {![swap_vt $inst R]} {
    continue
  }
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]] < $setup_margin} {
    $inst swapMaster $before
  } else {
    incr hold_swaps
  }
}
puts "5_2_eco: $hold_swaps cells moved to RVT for hold"
report_top_stage 5_2_eco
report_partition_clocks 5_2_eco
# List the swaps for a session on the routed database
set file [open $build/5_2_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $file [list [$inst getName] $master]
  }
}
close $file
