# ccm placement

source $::env(FLOW_DIR)/ccm/setup.tcl
read_top
read_db $build/3_1_gplace.odb
setup_top
keep_south_nets
estimate_parasitics -placement

# Repair slew, load and long wires, then setup
# Setup is repaired with 80 ps of margin, which a trial global route took back on the longest band wires.
# Both modes hold scan_en constant, so repair would pass over its net and leave the port driving every SE
# pin of the top and the partitions' scan_en pins. The constant is lifted while repair builds its tree.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 300
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 80 -repair_tns 100 -max_utilization 60

# Legalize
detailed_placement

# Buffer the ports that repair left on logic
# A port that reaches a register, a gate or a partition pin has no defined drive or load at the chip's
# edge, so every such port, clocks aside, gets a buffer beside its pin. insert_buffer -location
# legalizes each one, which needs a placement that the detailed placer has seen.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {core_clk} || [$bterm getSigType] ne "SIGNAL"
      || [string match mac_clk* [$bterm getName]]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list $x $y] -buffer_name port_edge_buffer_$port_buffers -net_name port_edge_$port_buffers
  incr port_buffers
}
puts "3_place: $port_buffers ports buffered at their pins"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save_stage $build/3_place.odb

# Report timing by clock, setup at the slow corner and hold at the fast one
set report [open $build/reports/place_timing.txt w]
puts $report [format "%-12s %10s %12s %10s %12s" clock setup_wns setup_tns hold_wns hold_tns]
foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
  lassign [clock_slack $clock slow max] setup_wns setup_tns
  lassign [clock_slack $clock fast min] hold_wns hold_tns
  puts $report [format "%-12s %10.1f %12.1f %10.1f %12.1f" $clock $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Count cells without taps and partitions, and the SLVT share
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts $report [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
close $report
puts [exec cat $build/reports/place_timing.txt]

# Report the worst paths and the cell usage
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $build/reports/place_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/reports/place_hold_paths.txt
report_design_area
report_cell_usage -file $build/reports/place_cells.txt
