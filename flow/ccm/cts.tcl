# ccm clock tree and timing repair

source $::env(FLOW_DIR)/ccm/setup.tcl
read_top
read_db $build/3_place.odb
setup_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the partitions' clock pins off the trees
# The tree builder put them on a macro tree of their own, 180 ps apart, and took no account of the latency
# inside each partition, which left the partitions' registers 300 ps after the top's. Each mac_clk port
# drives its partition pin through its port buffer alone and needs no tree. The port buffers' nets are
# released while the pins come off.
set partition_pins {}
unset_dont_touch [get_nets port_buffered_*]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {core_clk mac_clk} {
    set iterm [$inst findITerm $pin]
    lappend partition_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $partition_pins] partition clock pins taken off"

# Build the register tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 -repair_clock_nets

# Give the mac_clk pins back their ports
set core_pins {}
foreach entry $partition_pins {
  lassign $entry iterm net
  if {[[$iterm getMTerm] getName] eq "mac_clk"} {
    $iterm connect $net
  } else {
    lappend core_pins [list [lindex [$iterm getAvgXY] 1] $iterm]
  }
}
set core_pins [lsort -real -index 0 $core_pins]

# Keep the wires under the partitions straight
keep_south_nets

# Add a clock buffer at a location in um, and return the net that it drives
proc add_clock_buffer {name master input x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Build an H-tree to the partitions' core_clk pins
# The pins stand on the partitions' north edges, one partition pitch apart. A root beside the core_clk
# port drives a trunk down to the band's south edge, where each node drives two equal branches: the
# halves of the row, the pairs, then one leaf just above each pin. The trunk and the two half branches,
# about 200 um each, get a repeater at their middle. Left to repair_clock_nets, the half branches were
# buffered unequally (two repeaters west, one east), and groups 0 to 3 were clocked 24 ps later.
set core_net [$block findNet core_clk]
set port_box [[lindex [$core_net getBTerms] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / double($dbu) - 3.0}]
set pin_y [expr {[lindex [[lindex $core_pins 0 1] getAvgXY] 2] / double($dbu)}]
set trunk_y [expr {$pin_y + 4.0}]
set pin_xs [lmap entry $core_pins {expr {[lindex $entry 0] / double($dbu)}}]

set centre_x [mean $pin_xs]
set root_net [add_clock_buffer partition_clk_root BUFx12f_ASAP7_75t_L $core_net $port_x $port_y]
set trunk_net [add_clock_buffer partition_clk_trunk BUFx12f_ASAP7_75t_L $root_net $port_x \
  [expr {($port_y + $trunk_y) / 2}]]
set centre_net [add_clock_buffer partition_clk_centre BUFx12f_ASAP7_75t_L $trunk_net $centre_x $trunk_y]
foreach half {0 1} {
  set half_xs [lrange $pin_xs [expr {4 * $half}] [expr {4 * $half + 3}]]
  set middle_net [add_clock_buffer partition_clk_middle$half BUFx12f_ASAP7_75t_L $centre_net \
    [expr {($centre_x + [mean $half_xs]) / 2}] $trunk_y]
  set half_net [add_clock_buffer partition_clk_half$half BUFx12f_ASAP7_75t_L $middle_net [mean $half_xs] $trunk_y]
  foreach pair {0 1} {
    set first [expr {4 * $half + 2 * $pair}]
    set pair_xs [lrange $pin_xs $first [expr {$first + 1}]]
    set pair_net [add_clock_buffer partition_clk_pair[expr {$first / 2}] BUFx12f_ASAP7_75t_L $half_net \
      [mean $pair_xs] $trunk_y]
    foreach index [list $first [expr {$first + 1}]] {
      set iterm [lindex $core_pins $index 1]
      set leaf_net [add_clock_buffer partition_clk_leaf$index BUFx8_ASAP7_75t_L $pair_net \
        [lindex $pin_xs $index] $trunk_y]
      $iterm connect $leaf_net
    }
  }
}
puts "cts: H-tree to [llength $core_pins] partition core_clk pins"

# Buffer the long branches, then legalize
repair_clock_nets
detailed_placement
connect_supplies

# Read the constraints again with the tree built
# The port delays now count from the registers' mean clock arrival. The estimate skips ideal clock
# nets, so the clocks are propagated before it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
setup_top
set_propagated_clock [all_clocks]

# Delay the register tree to meet the partitions
balance_register_tree -placement
detailed_placement
connect_supplies

# Read the constraints again for the new register means
estimate_parasitics -placement
setup_top
set_propagated_clock [all_clocks]
report_top_stage 4_1_cts_tree
report_partition_clocks 4_1_cts_tree

# Repair setup at the slow corner, clock what is left short of it later, then repair hold
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 60
skew_short_setup_ends 30 -placement
repair_timing -hold -hold_margin 5 -max_utilization 60
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_clock_skew -scenes slow > $build/reports/4_cts_skew.rpt
report_clock_skew -scenes fast >> $build/reports/4_cts_skew.rpt
report_top_stage 4_cts
report_partition_clocks 4_cts
save_stage $build/4_1_cts.odb
