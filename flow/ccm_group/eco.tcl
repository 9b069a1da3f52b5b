# ccm_group routed-database ECO

source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/common/eco.tcl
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

set masters [note_masters]

# Margins of this stage, in ps
# Sign-off allows 60 ps of clock-pin slew at the typical corner. Threshold swaps keep every cell's
# outline and pins, so the routed wires stay as they are and nothing is placed or routed again.
set clock_slew_limit 55
set setup_margin 5
set hold_margin 2

# Drive the slow clock nets harder by SLVT
# The leaf's driver goes to SLVT, and so does the buffer ahead of it, whose output slew the leaf's driver
# passes on. Clock gates stay as they are, since the kit update bans SLVT gates.
lassign [slow_clock_nets $clock_slew_limit] worst slow_nets
set clock_swaps 0
dict for {net pins} $slow_nets {
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  incr clock_swaps [swap_vt $driver SL]
  set input [$driver findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL" && [set upstream [driver_of [$input getNet]]] ne ""} {
    incr clock_swaps [swap_vt $upstream SL]
  }
}
puts "5_2_eco: worst clock-pin slew $worst ps (typical) before, $clock_swaps clock buffers moved to SLVT"

# Speed up the failing setup paths by SLVT
puts "5_2_eco: [speed_up_paths 100 $setup_margin] cells moved to SLVT for setup"

# Slow down the hold paths that are under margin by RVT, while setup keeps its margin
set cells {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $hold_margin] {
  lappend cells {*}[path_cells $path_end]
}
puts "5_2_eco: [slow_down_cells $cells $setup_margin] cells moved to RVT for hold"

# Mend the SRAM reads under the hold margin at SS on their capture clocks
# The SRAM's view is typical at every corner, so its reads hold worst at SS, where the registers' hold times
# grow: rdata_out[45] to a prefetch entry missed by 0.4 ps there while every path kept 2 ps at FF
# (release-group-1). Only paths launched by an SRAM are taken at SS.
set read_ends [macro_read_ends [find_timing_paths -path_delay min -scenes slow -group_path_count 100 \
  -endpoint_path_count 1 -slack_max $hold_margin]]
puts "5_2_eco: [advance_capture_clocks $read_ends $setup_margin $hold_margin] capture clock buffers moved to SLVT for SRAM read hold"

# Mend the hold paths still under margin at FF on their capture clocks
# A scan input's hold buffers are RVT already, and its capture register can sit on a gated leaf 40 ps later
# than the port's reference register: scan_in[3] to a prefetch entry missed by 9.9 ps at FF (build 2).
set hold_ends [lmap path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100 \
  -endpoint_path_count 1 -slack_max $hold_margin] {get_property $path_end endpoint}]
puts "5_2_eco: [advance_capture_clocks $hold_ends $setup_margin $hold_margin] capture clock buffers moved to SLVT for hold"

# Advance the rest of a capture register's gated tree where hold still misses at FF
# The two buffers between the clock gate and the leaf go to SLVT, and the register takes an RVT flop,
# whose hold time at FF is 2.8 ps shorter. Every register under the gate must keep the setup margin and
# meet hold at each corner, or all the swaps of that register are undone.
set tree_swaps 0
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
  -slack_max 0] {
  set register [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]]
  if {[$register findITerm CLK] eq "NULL"} {
    continue
  }

  # Walk up from the leaf's driver to the clock gate
  set chain {}
  set net [[$register findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne "" && ![regexp {^ICG} [[$driver getMaster] getName]]} {
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] < 3} {
    continue
  }

  # Find every register under the gate
  set registers {}
  set nets [list [[[lindex $chain end] findITerm A] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [get_cells [$inst getName]]
      } elseif {[$iterm isInputSignal] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }

  set swapped {}
  foreach inst [lrange $chain 1 2] {
    set before [$inst getMaster]
    if {[swap_vt $inst SL]} {
      lappend swapped $inst $before
    }
  }
  set before [$register getMaster]
  if {[swap_vt $register R]} {
    lappend swapped $register $before
  }
  set setup [lmap path [find_timing_paths -to $registers -path_delay max -scenes slow -group_path_count 1] {
    get_property $path slack
  }]
  set hold {}
  foreach scene {fast typical slow} {
    foreach path [find_timing_paths -from $registers -path_delay min -scenes $scene -group_path_count 1] {
      lappend hold [get_property $path slack]
    }
    foreach path [find_timing_paths -to $registers -path_delay min -scenes $scene -group_path_count 1] {
      lappend hold [get_property $path slack]
    }
  }
  if {![llength $setup] || ![llength $hold]
      || [tcl::mathfunc::min {*}$setup] < $setup_margin || [tcl::mathfunc::min {*}$hold] < 0} {
    foreach {inst master} $swapped {
      $inst swapMaster $master
    }
  } else {
    incr tree_swaps [expr {[llength $swapped] / 2}]
  }
}
puts "5_2_eco: $tree_swaps cells of gated capture trees moved for hold"
report_stage 5_2_eco_swapped

# Report hold at SS too
# The scan inputs read up to 4 ps short here at SS against this SDC's port references, where sign-off's own
# budgets pass them (scan_in[2], -3.7 ps here and +5.5 ps in release-group-1's sign-off run).
foreach clock {core_clk mac_clk} {
  puts [format "5_2_eco_swapped: %-8s hold WNS %s TNS %.1f (slow)" $clock {*}[clock_slack $clock slow min]]
}

# Report the clock pins still over the slew limit
lassign [slow_clock_nets $clock_slew_limit] worst slow_nets
puts "5_2_eco: worst clock-pin slew $worst ps (typical), [dict size $slow_nets] clock nets over $clock_slew_limit ps"
dict for {net pins} $slow_nets {
  puts "5_2_eco: [$net getName], $pins register clock pins over $clock_slew_limit ps"
}

write_swaps $masters $build/5_2_eco_swaps.txt
