# ccm session setup

source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/common/scan.tcl
set build $::env(BUILD_DIR)

# Read the kit, and the partition's abstract and timing views
proc read_top {} {
  read_kit
  read_lef $::env(GROUP_LEF)
  read_liberty -corner slow $::env(GROUP_LIB_SLOW)
  read_liberty -corner fast $::env(GROUP_LIB_FAST)
}

# Apply the flow's settings
# The scan enable is left free, so that both the functional and the shift paths of every scan flop are
# timed and repaired. It is static in each mode, so it gets no delay of its own. Long wires to partition
# pins, which have no slew limit of their own, are held to 250 ps, under the kit's 320. The top routes on M7 too.
proc setup_top {} {
  setup_design $::env(SDC_FILE)
  correlate_wire_rc
  unset_case_analysis [get_ports scan_en]
  set_max_transition 250 [current_design]
  set_wire_rc -clock -layer M5
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-M7 -clock M2-M7
  }
}

# Correlate the wire estimate with extraction
# The kit's layer values were correlated on small, dense blocks. The top's band wires run long and in
# parallel, and on top-route-5's global-route database the 269 endpoints within 60 ps of failing on the
# extracted wires read 95.2 ps more slack from the estimate (make ccm-rc-correlation, run
# rc-correlation-1). Long nets carried about 11% more capacitance in the extraction. With M2 to M7 at
# 1.35 times the resistance and 1.11 times the capacitance of the values in use (the updated kit's
# included), the estimate was 4.7 ps kinder on average, 42 ps kinder to 30 ps harsher from the tenth to
# the ninetieth percentile.
proc correlate_wire_rc {{resistance_factor 1.35} {capacitance_factor 1.11}} {
  set file $::kit_dir/setRC.tcl
  if {[info exists ::env(ECO_KIT_DIR)]} {
    set file $::env(ECO_KIT_DIR)/setRC.tcl
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set layers 0
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $text] {
    set_layer_rc -layer $layer -resistance [expr {$resistance_factor * $resistance}] \
      -capacitance [expr {$capacitance_factor * $capacitance}]
    incr layers
  }
  if {$layers != 6} {
    error "rc: $layers of 6 layers M2 to M7 found in $file"
  }
}

# Hold the port buffers under the partitions as they are
# Each PCS, mac_clk and mac_rst_n port drives its partition pin through one BUFx4 in the strip below the
# partition. The same cell on data and clock keeps the PCS hold budget at the partition pins, so repair
# leaves these buffers and their nets alone.
proc keep_south_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match port_buffer_* [$inst getName]]} {
      lappend buffers [$inst getName]
      lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    }
  }
  if {![llength $buffers]} {
    error "keep: no port buffers under the partitions"
  }
  set_dont_touch [get_cells $buffers]
  set_dont_touch [get_nets $nets]
  puts "keep: [llength $buffers] port buffers under the partitions"
}

# Clock arrival at a pin, the earliest and latest of a rise, in ps
proc clock_arrival {pin scene} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> path_scene] && $path_scene eq $scene} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return {- -}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Mean clock tree latency inside the partition, from its view's clock tree path arcs, in ps
# A view of the placed partition has none, which counts as zero.
proc view_latency {lib pin} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first $type [string range $text $start $end]]
    if {$at >= 0 && [regexp {cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} \
        [string range $text [expr {$start + $at}] $end] -> value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Latest core_clk arrivals of the top's registers, and the partitions' pins with the view's latency added
# Arrivals are searched on demand, so a slack query comes first.
proc core_clock_arrivals {scene} {
  worst_slack -max
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match u_group* [get_full_name $pin]]} {
      lappend registers [lindex [clock_arrival [get_full_name $pin] $scene] 1]
    }
  }
  set lib [expr {$scene eq "slow" ? $::env(GROUP_LIB_SLOW) : $::env(GROUP_LIB_FAST)}]
  set inside [view_latency $lib core_clk]
  set partitions {}
  foreach pin [lsort -dictionary [lmap pin [get_pins u_group*/core_clk] {get_full_name $pin}]] {
    set arrival [lindex [clock_arrival $pin $scene] 1]
    dict set partitions $pin [list $arrival [expr {$arrival + $inside}]]
  }
  return [list [lsearch -all -inline -not $registers -] $partitions]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay the register tree to meet the partitions
# The partitions' registers are clocked through the H-tree and then their own tree, whose latency the
# views give as clock tree path arcs. A chain of buffers beside the core_clk port, ahead of the register
# tree's roots, is lengthened until the mean arrival of the top's registers is no more than 15 ps ahead of
# theirs at the slow corner. It is never shortened: a buffer taken out after global routing, by odb or by
# remove_buffers, left the estimator inconsistent, and the next repair stopped (EST-0104) or died.
proc balance_register_tree {estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_net [$block findNet core_clk]
  set port_box [[lindex [$core_net getBTerms] 0] getBBox]
  set location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
    [expr {[$port_box yMin] / double($dbu) - 3.0}]]
  for {set step 0} {$step < 40} {incr step} {
    lassign [core_clock_arrivals slow] registers partitions
    set gap [expr {[mean [lmap times [dict values $partitions] {lindex $times 1}]] - [mean $registers]}]
    set heads {}
    foreach iterm [$core_net getITerms] {
      if {[[$iterm getInst] getName] ne "partition_clk_root"} {
        lappend heads $iterm
      }
    }
    set chain [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] register_clk_delay*]]
    puts [format "clock: %d delay buffers, top registers %.1f ps before the partitions' registers" $chain $gap]
    if {$gap <= 15} {
      return $gap
    }

    # Route what changes incrementally once the design is routed
    if {$estimate eq "-global_routing"} {
      global_route -start_incremental
    }
    set pins [lmap iterm $heads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net core_clk -load_pins [get_pins $pins] -location $location \
      -buffer_name register_clk_delay -net_name register_clk_delay
    if {$estimate eq "-global_routing"} {
      detailed_placement
      global_route -end_incremental -resistance_aware
    }
    estimate_parasitics $estimate
  }
  return $gap
}

# Names of the design's ports, and whether a register is a port's own (it carries the port's name)
proc port_names {} {
  return [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
}

proc is_port_register {register ports} {
  return [expr {[regexp {^(.*)\$_} $register -> base] && [lsearch -exact $ports [string map {\\ {}} $base]] >= 0}]
}

# Rename the nets that share a name with a cell, and return their count
# insert_buffer numbers the delay chain's buffers and their output nets alike (register_clk_delay10407),
# which Verilog forbids and which sends the SPEF reader to the cell for the net's nodes.
proc rename_nets_apart_from_cells {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  return $renamed
}

# Clock chosen registers later by BUFx2 cells ahead of their clock pins
# $delays maps a register to its buffer count. Each insert_buffer takes the pin off its leaf net onto a
# new net, so a chain grows from the pin back towards the leaf. After global routing, what changed is
# routed again incrementally.
proc delay_register_clocks {delays prefix estimate} {
  if {![dict size $delays]} {
    return 0
  }
  if {$estimate eq "-global_routing"} {
    global_route -start_incremental
  }
  set count 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {register buffers} $delays {
    set pin [get_pins $register/CLK]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    for {set index 0} {$index < $buffers} {incr index} {
      incr count
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    }
  }
  detailed_placement
  if {$estimate eq "-global_routing"} {
    global_route -end_incremental -resistance_aware
  }
  estimate_parasitics $estimate
  return $count
}

# Worst setup slack of a register's outputs, and the hold slack at its data input, in ps
# A later clock also takes hold slack from the scan input's short hop from the chain's previous flop,
# which hold repair mends afterwards on a path with nanoseconds of setup slack. A hold buffer on the data
# input would slow the very path that the later clock is for, so that input must keep its hold slack.
proc register_margins {register} {
  set outputs [get_pins -of_objects [get_cells $register] -filter "direction == output"]
  set setup [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
  return [list $setup [get_property [get_pins $register/D] slack_min]]
}

# Clock the top's registers that end short setup paths later (useful skew)
# The far partitions' read responses reach the configuration decoder's read-data registers over about
# 350 um of band wire through a dozen buffers that are all SLVT. With the correlated wire estimate they
# missed setup by 55 ps after the tree and its timing repair (top-route-6), which sizing cannot mend.
# Each register whose data or scan input has under $margin of setup slack gets one BUFx2 (about 18 ps
# at SS and 8 at FF) ahead of its clock pin for each 18 ps that it lacks, where its own outputs keep
# $margin beyond 20 ps a buffer and its data input 10 ps a buffer of hold slack beyond 5 ps. Partition
# pins and ports are left. The tree stage and the global-route stage each run it after setup repair.
proc skew_short_setup_ends {margin estimate} {
  # Read every end before any other query, which leaves the path ends invalid
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend ends [list [get_full_name [$path_end pin]] [get_property $path_end slack]]
  }
  set ports [port_names]
  set delays {}
  foreach end $ends {
    lassign $end name slack
    if {[string match u_group* $name] || ![regexp {^(.*)/(D|SI)$} $name -> register data_pin]} {
      puts [format "skew: %s setup %.1f ps, not a top register, left" $name $slack]
      continue
    }

    # Leave the port registers to the port skew limit
    # Clocked later for their setup, nine output registers ended over 47.05 ps after the port registers'
    # mean at SS, seg1_err[0] by 67.8 ps (signoff-top-7).
    if {[is_port_register $register $ports]} {
      puts [format "skew: %s setup %.1f ps, a port register, left" $name $slack]
      continue
    }
    set buffers [expr {int(ceil(($margin - $slack) / 18.0))}]
    lassign [register_margins $register] out_setup in_hold
    if {$out_setup < 20 * $buffers + $margin || $in_hold < 10 * $buffers + 5} {
      puts [format "skew: %s setup %.1f ps, outputs %.1f ps, hold %.1f ps, left" $name $slack $out_setup $in_hold]
      continue
    }
    if {![dict exists $delays $register] || [dict get $delays $register] < $buffers} {
      dict set delays $register $buffers
    }
  }
  set count [delay_register_clocks $delays setup_skew $estimate]
  puts "skew: $count clock buffers for [dict size $delays] registers of [llength $ends] setup ends under $margin ps"
}

# Clock the port registers that run far ahead of the others later
# Port skew is each port register's core_clk arrival against the mean of them all, held to 47.05 ps at
# SS. One port register stood 59.6 ps ahead at SS after routing (signoff-top-6), 15 ps beyond the rest.
# Each register more than $limit ahead of the mean at SS gets one BUFx2 ahead of its clock pin, where its
# outputs keep 25 ps and its data input 15 ps of slack. Port registers carry their port's name.
proc delay_early_port_registers {limit estimate} {
  set ports [port_names]
  set arrivals {}
  worst_slack -max
  foreach register [all_registers -edge_triggered -cells] {
    set name [get_full_name $register]
    if {[is_port_register $name $ports]} {
      dict set arrivals $name [lindex [clock_arrival $name/CLK slow] 1]
    }
  }
  if {![dict size $arrivals]} {
    error "skew: no port registers found"
  }
  set mean [mean [dict values $arrivals]]
  set delays {}
  dict for {register arrival} $arrivals {
    if {$arrival > $mean - $limit} {
      continue
    }
    lassign [register_margins $register] out_setup in_hold
    if {$out_setup < 25 || $in_hold < 15} {
      puts [format "skew: %s clocked %.1f ps ahead of the port registers' mean, outputs %.1f ps, hold %.1f ps, left" \
        $register [expr {$mean - $arrival}] $out_setup $in_hold]
      continue
    }
    dict set delays $register 1
  }
  set count [delay_register_clocks $delays port_skew $estimate]
  puts [format "skew: %d of %d port registers more than %.0f ps ahead of their mean (%.1f ps) clocked later" \
    $count [dict size $arrivals] $limit $mean]
}

# Compare each partition's core_clk pin with the top's own registers
proc report_partition_clocks {name} {
  set report [open $::env(BUILD_DIR)/reports/${name}_clocks.rpt w]
  foreach scene {slow fast} {
    lassign [core_clock_arrivals $scene] registers partitions
    set lines [list [format "%s: core_clk at %s, top registers %.1f to %.1f ps, mean %.1f" $name $scene \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [mean $registers]]]
    dict for {pin times} $partitions {
      lappend lines [format "%s: core_clk at %s, %s %.1f ps, registers inside about %.1f ps" $name $scene $pin \
        {*}$times]
    }
    foreach line $lines {
      puts $line
      puts $report $line
    }
  }
  close $report
}

# Report setup at the slow corner and hold at the fast one for every clock, with cell figures
proc report_top_stage {name} {
  set report [open $::env(BUILD_DIR)/reports/$name.rpt w]
  puts $report [format "%-12s %10s %12s %10s %12s" clock setup_wns setup_tns hold_wns hold_tns]
  foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [clock_slack $clock slow max] setup_wns setup_tns
    lassign [clock_slack $clock fast min] hold_wns hold_tns
    puts $report [format "%-12s %10.1f %12.1f %10.1f %12.1f" $clock $setup_wns $setup_tns $hold_wns $hold_tns]
  }

  # Count cells without taps, fill and partitions
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $report [format "cells %d, %.1f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
  close $report
  puts "$name:\n[exec cat $::env(BUILD_DIR)/reports/$name.rpt]"

  # Append the worst paths
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
    >> $::env(BUILD_DIR)/reports/$name.rpt
  report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $::env(BUILD_DIR)/reports/$name.rpt
}
