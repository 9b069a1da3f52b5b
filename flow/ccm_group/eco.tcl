# ccm_group routed-database ECO

source $::env(FLOW_DIR)/common/openroad.tcl
set build $::env(BUILD_DIR)

# Read the kit at three corners
# Sign-off limits the slew at register clock pins at the typical corner, which no earlier stage loads.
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
read_db $build/5_route.odb
set ::clock_tree_built 1
setup_design $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/5_2_eco_before.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/5_2_eco_before.spef
}
report_stage 5_2_eco_before

# Note every cell's master, to list the swaps at the end
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Margins of this stage, in ps
# Sign-off allows 60 ps of clock-pin slew at the typical corner. Threshold swaps keep every cell's
# outline and pins, so the routed wires stay as they are and nothing is placed or routed again.
set clock_slew_limit 55
set setup_margin 5
set hold_margin 2

array set keys {-scenes typical}
set typical [sta::parse_scenes_or_all keys]
proc typical_slew {pin} {
  global typical
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew_scenes_string rise $typical max 0 2], \
    [$vertex slew_scenes_string fall $typical max 0 2])}]
}

# Cells of a path's data part
# The path lists its pins from the endpoint back to the clock source, so the walk stops at the port or the
# register that launches it, before the clock tree.
proc path_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[string first / [get_full_name $pin]] < 0} {
      break
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[regexp {^(S?DFF|SDF|ICG|DHL|DLL|fakeregfile)} [[$inst getMaster] getName]]} {
      break
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Swap a cell to another threshold flavour of the same layout
# The flavours differ only in their implant layers, so no wire has to move.
proc swap_vt {inst to} {
  global dont_use_cells
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem from] || $from eq $to} {
    return 0
  }
  set target $stem$to
  foreach pattern $dont_use_cells {
    if {[string match $pattern $target]} {
      return 0
    }
  }
  set new [[ord::get_db] findMaster $target]
  if {$new eq "NULL"} {
    return 0
  }
  $inst swapMaster $new
  return 1
}

# Speed up the failing setup paths by SLVT
set setup_swaps 0
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {![llength $ends]} {
    break
  }
  set cells {}
  foreach path_end $ends {
    lappend cells {*}[path_cells $path_end]
  }
  set swapped 0
  foreach inst [lsort -unique $cells] {
    incr swapped [swap_vt $inst SL]
  }
  incr setup_swaps $swapped
  if {!$swapped} {
    break
  }
}
puts "5_2_eco: $setup_swaps cells moved to SLVT for setup"

# Slow down the hold paths that are under margin by RVT, while setup keeps its margin
set hold_swaps 0
set cells {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $hold_margin] {
  lappend cells {*}[path_cells $path_end]
}
foreach inst [lsort -unique $cells] {
  set before [$inst getMaster]
  if {![swap_vt $inst R]} {
    continue
  }
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
  if {$setup < $setup_margin} {
    $inst swapMaster $before
  } else {
    incr hold_swaps
  }
}
puts "5_2_eco: $hold_swaps cells moved to RVT for hold"
report_stage 5_2_eco_swapped

# Report the clock pins over the slew limit
# They are left as they are: rerouting the split nets of a routed block made the router take up every net.
set slow_nets {}
set worst 0
foreach pin [all_registers -clock_pins] {
  set slew [typical_slew $pin]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $clock_slew_limit} {
    dict incr slow_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
puts "5_2_eco: worst clock-pin slew $worst ps (typical), [dict size $slow_nets] clock nets over $clock_slew_limit ps"
dict for {net pins} $slow_nets {
  puts "5_2_eco: $net, $pins register clock pins over $clock_slew_limit ps"
}

# List the swaps for a session on the routed database
set file [open $build/5_2_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $file [list [$inst getName] $master]
  }
}
close $file
