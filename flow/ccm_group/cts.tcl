# ccm_group clock tree and functional timing repair

source $::env(FLOW_DIR)/common/openroad.tcl
set build $::env(BUILD_DIR)
open_stage $build/3_place.odb $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the trees
# The tree builder would put them on a macro tree of their own, clocked far from the registers.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off"

# Build the trees
# The platform estimates clock wire at 51 ohm/um, and the clock nets are routed on M4 to M6 at 12 to 20.
# Leaf clusters stay within 20 um, since a prefetch entry's gated flops spread over the whole block and
# 30 um clusters gave leaf wires of 100 um that missed the clock slew limit at TT once routed.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 -repair_clock_nets

# Split wide clock nets at their registers
# The builder gives a prefetch entry's gated clock, about 25 flops, two leaves of 50 um each whatever the
# cluster limit, and such a leaf reached 89 ps of slew at TT at global route. A register clocked straight
# from a trunk net fares the same. Each net that spans more than 40 um has its register clock pins halved
# along the longer side until a group spans 24 um or less, and each group gets a buffer at its middle.
proc pin_span {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}] \
    [expr {[tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]}] \
    [expr {[tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]}]]
}

proc halve_pins {pins limit} {
  lassign [pin_span $pins] width height
  if {[llength $pins] < 2 || $width + $height <= $limit} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed [lsort -integer -index $axis [lmap pin $pins {list $pin {*}[lrange [$pin getAvgXY] 1 2]}]]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 0}]
  set high [lmap item [lrange $keyed $half end] {lindex $item 0}]
  return [concat [halve_pins $low $limit] [halve_pins $high $limit]]
}

set clock_nets {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  dict lappend clock_nets [[$iterm getNet] getName] [list [$iterm getInst] [[$iterm getMTerm] getName] $pin]
}
set split_nets 0
set split_buffers 0
dict for {net_name loads} $clock_nets {
  lassign [pin_span [[$block findNet $net_name] getITerms]] width height
  if {$width + $height <= 40} {
    continue
  }
  set pins {}
  foreach load $loads {
    lassign $load inst mterm pin
    dict set pins [$inst findITerm $mterm] $pin
  }
  foreach group [halve_pins [dict keys $pins] 24] {
    lassign [pin_span $group] width height x2 y2
    insert_buffer -net [get_nets $net_name] -load_pins [lmap iterm $group {dict get $pins $iterm}] \
      -buffer_cell BUFx4_ASAP7_75t_L -location [list [expr {$x2 / 2.0 / $dbu}] [expr {$y2 / 2.0 / $dbu}]] \
      -buffer_name clkbuf_split_$split_buffers -net_name clknet_split_$split_buffers
    set new_net [[lindex $group 0] getNet]
    puts "cts: [llength $group] pins of $net_name on [$new_net getName]"
    $new_net setSigType CLOCK
    incr split_buffers
  }
  incr split_nets
}
puts "cts: $split_nets wide clock nets split by $split_buffers buffers"

# Reorder each scan chain by clock branch
# The chains were stitched by location before the tree, so neighbours often sit on different gated
# branches. With 5% derates on about 160 ps of clock path that the two do not share, such a hop misses
# hold at the fast corner. Taking the flops leaf net by leaf net, and the leaves branch by branch, lets
# most hops share the whole tree. A synchronizer's two stages stay adjacent, first stage first.
proc serpentine {items} {
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach item $items {
    lassign $item payload x y
    set row [expr {int($y) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $payload]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 -decreasing $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc si_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

proc reorder_chain {block bit} {
  # Walk the chain from its input buffer
  set input [[[$block findBTerm "scan_in\[$bit\]"] getNet] getITerms]
  set entry_net [[[[lindex $input 0] getInst] findITerm Y] getNet]
  set flops {}
  set net $entry_net
  while {[set iterm [si_load $net]] ne ""} {
    lappend flops [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }

  # Find the buffer pin that takes the last flop out to scan_out
  set exit ""
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  while {$exit eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] findITerm A]
      }
    }
    set net [$driver getNet]
    if {$net eq [[[lindex $flops end] findITerm QN] getNet]} {
      set exit $driver
    }
  }

  # Group the flops, synchronizer pairs as one unit, by leaf net and branch
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    if {[string match *meta_q* [$flop getName]]} {
      incr index
      lappend units [list $flop [lindex $flops $index]]
    } else {
      lappend units [list $flop]
    }
  }
  set leaves {}
  foreach unit $units {
    dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set branches {}
  dict for {leaf members} $leaves {
    set branch $leaf
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set branch [[[$iterm getInst] findITerm A] getNet]
      }
    }
    dict lappend branches $branch $leaf
  }
  set order {}
  set branch_items {}
  dict for {branch leaf_nets} $branches {
    set insts {}
    foreach leaf $leaf_nets {
      foreach unit [dict get $leaves $leaf] {
        lappend insts [lindex $unit 0]
      }
    }
    lappend branch_items [list $leaf_nets {*}[centroid $insts]]
  }
  foreach leaf_nets [serpentine $branch_items] {
    set leaf_items {}
    foreach leaf $leaf_nets {
      set units_here [dict get $leaves $leaf]
      lappend leaf_items [list $units_here {*}[centroid [lmap unit $units_here {lindex $unit 0}]]]
    }
    foreach units_here [serpentine $leaf_items] {
      set unit_items [lmap unit $units_here {list $unit {*}[[lindex $unit 0] getLocation]}]
      foreach unit [serpentine $unit_items] {
        lappend order {*}$unit
      }
    }
  }

  # Stitch in the new order
  set net $entry_net
  foreach flop $order {
    set iterm [$flop findITerm SI]
    $iterm disconnect
    $iterm connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $exit disconnect
  $exit connect $net
  puts "cts: chain $bit has [llength $order] flops on [dict size $leaves] leaf nets"
}

foreach bit {0 1 2 3 4} {
  reorder_chain $block $bit
}

# Hang the SRAM clock pins on the clock ports, early
# Each clock gets a buffer beside its port, a second one in the middle of the macro row and one for each
# pin just below its macro, so the SRAMs are clocked ahead of the registers. The write side has 1.5 ns
# of setup slack and meets the 50 ps hold of the write pins so, without hold buffers. On the read side
# the address has over 400 ps of setup slack, and the read data paths gain what it gives up.
proc add_clock_buffer {block master name input x y} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [regsub clkbuf $name clknet]]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc hang_sram_clock {block clock pins} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set port [$block findBTerm $clock]
  lassign [$port getFirstPinLocation] found port_x port_y
  set port_y [expr {min(max($port_y, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  set port_net [add_clock_buffer $block BUFx12f_ASAP7_75t_L sram_clkbuf_$clock [$port getNet] $port_x $port_y]

  # Find the spot below each macro's pin, and the middle of them
  set spots {}
  set sum_x 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set below [expr {[lindex [[$iterm getInst] getLocation] 1] - 2 * $dbu}]
    lappend spots [list $iterm $x $below]
    set sum_x [expr {$sum_x + $x}]
  }
  set row_net [add_clock_buffer $block BUFx12f_ASAP7_75t_L sram_clkbuf_${clock}_row $port_net \
    [expr {$sum_x / [llength $pins]}] $below]

  set index 0
  foreach spot $spots {
    lassign $spot iterm x y
    $iterm connect [add_clock_buffer $block BUFx8_ASAP7_75t_L sram_clkbuf_${clock}_$index $row_net $x $y]
    incr index
  }
  puts "cts: $index SRAM clock pins on $clock"
}

foreach {clock pin} {core_clk rclk mac_clk wclk} {
  set pins {}
  foreach entry $sram_pins {
    lassign $entry iterm net
    if {$net eq $clock && [[$iterm getMTerm] getName] eq $pin} {
      lappend pins $iterm
    }
  }
  hang_sram_clock $block $clock $pins
}
connect_supplies
detailed_placement

# Read the constraints again with the tree built
# The port delays now count from the registers' mean clock arrival. The estimate skips ideal clock
# nets, so the clocks are propagated before it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage 4_1_cts_tree

# Repair setup, then hold, at both corners
# The 5 ps hold margin covers flat timing at the top, which reads hold inside a block a few ps worse.
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_clock_skew -scenes slow > $build/reports/4_1_cts_skew.rpt
report_clock_skew -scenes fast >> $build/reports/4_1_cts_skew.rpt
report_stage 4_1_cts
save_stage $build/4_1_cts.odb
