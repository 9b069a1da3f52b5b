# ccm floorplan

source $::env(FLOW_DIR)/ccm/setup.tcl

# Read the netlist
read_top
read_verilog $build/1_synth.v
link_design ccm
setup_top
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Swap the top's flops for scan flops
scan_swap_flops scan_en

# Measure the partition
set partition_master [[ord::get_db] findMaster ccm_group]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
puts "floorplan: partition $partition_width x $partition_height um"

# Size the outline
# Partitions stand on a 0.432 um grid, a whole number of sites (0.054) and of M5 tracks (0.048), so their
# pins stay on the top's tracks. The row is 8 partitions, 7 channels of about 4 um and 10 um at each end.
# The die is three times as wide as it is tall.
set grid 0.432
set channel 4.0
set end_margin 10.0
set row_height 0.27
set partition_pitch [expr {ceil(($partition_width + $channel) / $grid) * $grid}]
set row_x [expr {ceil($end_margin / $grid) * $grid}]
set row_width [expr {ceil((7 * $partition_pitch + $partition_width) / 0.054) * 0.054}]
set die_width [format %.3f [expr {2 * $row_x + $row_width}]]
set die_height [format %.3f [expr {round($die_width / 3.0 / $row_height) * $row_height}]]
set row_y 2.16
set top_margin 2.16

# Raise the partitions above a strip of rows for the port buffers
# 8.64 um is a whole number of rows and of M2, M4 and M6 tracks, so the partitions' pins stay on track.
# Below the 2.16 um halo it leaves 24 rows, where each partition's 293 south ports need about two.
set partition_y [expr {$row_y + 8.64}]
set core_area [list $row_x $row_y [expr {$die_width - $row_x}] [expr {$die_height - $top_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_area
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
puts "floorplan: die $die_width x $die_height um, partition pitch $partition_pitch um"

# Place the partitions in one row along the south edge, in group order
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition_master} {
    lappend partitions [$inst getName]
  }
}
foreach name [lsort -dictionary $partitions] {
  regexp {(\d+)} $name -> group
  set x [expr {$row_x + $group * $partition_pitch}]
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus LOCKED
}

# Measure the band above the partitions
set band_bottom [expr {$partition_y + $partition_height}]
set band_top [expr {$die_height - $top_margin}]
puts "floorplan: band of [format %.2f [expr {$band_top - $band_bottom}]] um above the partitions"

# Place the PCS, mac_clk and mac_rst_n pins
# Every port that reaches a pin on a partition's south edge is placed straight below that pin on M5.
set pin_depth 0.4
set south_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne $partition_master} continue
    set box [$iterm getBBox]
    if {[$box yMin] != [lindex [[$iterm getInst] getLocation] 1]} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x [expr {$pin_depth / 2}]] \
      -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    lappend south_ports [$bterm getName]
  }
}
puts "floorplan: [llength $south_ports] pins under the partitions"

# Buffer every south port in the strip below its partition pin
# Data, mac_clk and mac_rst_n get the same cell, the one that the partition's constraints assume as the
# driver of its inputs, so the PCS data and its clock reach the partition pins equally delayed.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set strip_rows [expr {int(($partition_y - 2.16 - $row_y) / $row_height)}]
set index 0
foreach name $south_ports {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set suffix [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$suffix]
  set buffered_net [odb::dbNet_create $block port_buffered_$suffix]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  lassign [$bterm getFirstPinLocation] found x y
  set y [expr {round(($row_y + ($index % $strip_rows) * $row_height) * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "floorplan: $index port buffers in $strip_rows rows under the partitions"

# Place lane, configuration, clock and reset pins at the centre of the north edge
# Order from west: lanes 0 and 1, configuration, clock and reset, lanes 2 and 3. Every second M5 track.
proc lane_pins {lane} {
  set pins seg${lane}_valid
  foreach {field width} {data 256 ctrl 32 group 3 chan 2 err 2} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend pins seg${lane}_${field}\[$bit\]
    }
  }
  return $pins
}
set cfg_pins {cfg_in_valid cfg_in_ready cfg_in_last}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend cfg_pins cfg_in_data\[$bit\]
}
lappend cfg_pins core_clk core_rst_n cfg_out_valid cfg_out_ready cfg_out_last
for {set bit 0} {$bit < 64} {incr bit} {
  lappend cfg_pins cfg_out_data\[$bit\]
}
set north_pins [concat [lane_pins 0] [lane_pins 1] $cfg_pins [lane_pins 2] [lane_pins 3]]
set north_pitch 0.096
set north_x [expr {round(($die_width - ([llength $north_pins] - 1) * $north_pitch) / 2 / 0.048) * 0.048 + 0.012}]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer M5 -location [list $north_x [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
  set north_x [expr {$north_x + $north_pitch}]
}
puts "floorplan: [llength $north_pins] pins on the north edge"

# Place scan inputs west and outputs east, centred on the band on M4
set scan_pitch 0.384
proc scan_pins {name} {
  set pins {}
  for {set bit 0} {$bit < 42} {incr bit} {
    lappend pins $name\[$bit\]
  }
  return $pins
}
foreach {edge_x pins} [list [expr {$pin_depth / 2}] [concat scan_en [scan_pins scan_in]] \
    [expr {$die_width - $pin_depth / 2}] [scan_pins scan_out]] {
  set y [expr {round((($band_bottom + $band_top) - ([llength $pins] - 1) * $scan_pitch) / 2 / 0.048) * 0.048 + 0.012}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M4 -location [list $edge_x $y] -pin_size [list $pin_depth 0.024] \
      -force_to_die_boundary
    set y [expr {$y + $scan_pitch}]
  }
}

# Reserve M7 tracks for chip routes
# Tracks 16 to 23 of every 24 M7 tracks are blocked over the whole die, a third of them. The edge of each
# blockage sits half a wire width beyond the outer blocked tracks, so the free neighbours keep legal spacing.
set m7 [$tech findLayer M7]
set m7_pitch 0.064
set m7_offset 0.016
set m7_wire 0.032
set unit_tracks 24
set blocked 0
for {set start 0} {$m7_offset + ($start + 23) * $m7_pitch < $die_width} {incr start $unit_tracks} {
  set x0 [expr {$m7_offset + ($start + 16) * $m7_pitch - $m7_wire / 2}]
  set x1 [expr {$m7_offset + ($start + 23) * $m7_pitch + $m7_wire / 2}]
  odb::dbObstruction_create $block $m7 [expr {round($x0 * $dbu)}] 0 [expr {round($x1 * $dbu)}] \
    [expr {round($die_height * $dbu)}]
  incr blocked 8
}
set m7_tracks [expr {int(($die_width - $m7_offset) / $m7_pitch) + 1}]
puts "floorplan: $blocked of $m7_tracks M7 tracks blocked"

# Insert taps
# The halo cuts every row beside and between the partitions.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2.16 -halo_width_y 2.16
puts "floorplan: [llength [$block getRows]] rows"

# Build the power grid
source $::env(FLOW_DIR)/ccm/pdn.tcl

# Write the bump feed points for the IR check
# Bumps sit in rows 50 um apart, VDD and VSS alternating along each row on their own M9 straps, with each
# rail's bumps 50 um apart. A 16 um pad touches its strap over 16 um, given as three points.
set m9_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend m9_straps $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set vdd_all [lsort -real -unique [dict get $m9_straps VDD]]
set vss_straps [lsort -real -unique [dict get $m9_straps VSS]]

# Keep the VDD straps under the bumps, every 25 um from the first
# The grid has a second strap of each net between them, which carries no bump.
set vdd_straps {}
foreach x $vdd_all {
  set steps [expr {($x - [lindex $vdd_all 0]) / 25.0}]
  if {abs($steps - round($steps)) < 0.001} {
    lappend vdd_straps $x
  }
}
set bumps [open $build/reports/bumps.toml w]
foreach net {VDD VSS} {
  set points {}
  for {set row 0} {24.5 + 50 * $row < $band_top} {incr row} {
    set y [expr {24.5 + 50 * $row}]
    for {set index [expr {$row % 2}]} {$index < [llength $vdd_straps]} {incr index 2} {
      set x [lindex $vdd_straps $index]
      if {$net eq "VSS"} {
        set x [lsearch -inline -real -sorted -bisect $vss_straps [expr {$x + 12.6}]]
        if {$x eq "" || $x < [lindex $vdd_straps $index]} continue
      }
      foreach dy {-6 0 6} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
      }
    }
  }
  puts $bumps "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $bumps

# Check supplies and write
puts "floorplan: bump feed points in [file tail $build]/reports/bumps.toml"
connect_supplies
save_stage $build/2_floorplan.odb
