# ccm_group detailed route

source $::env(FLOW_DIR)/common/openroad.tcl
set build $::env(BUILD_DIR)
open_stage $build/5_1_groute.odb $::env(SDC_FILE)

# Route on the global route's guides, within the layers that the setup gave (M2 to M6)
# The router's late iterations can spend 20 minutes each on a last few violations without clearing them,
# so it stops after 40. The nets that are still in violation then lose their wires and are routed again
# on their guides, with the rest in place, for at most two rounds, each with the gap of a violation
# against a supply shape blocked on its layer. This stage keeps what is left for the next one
# (route_mend.tcl), which blocks wider and stops the flow on any violation: the release build on 12 threads
# left net7133 15 nm from the VDD landing of an M5 strap's via stack on M3 through 25 iterations and both
# rounds here, the gap's own blockage not moving it.
source $::env(FLOW_DIR)/common/violations.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set drc_report $build/reports/5_route_first_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1
lassign [read_violations $drc_report $block] violations nets gaps
puts "5_route: $violations routing violations after the first pass"

for {set round 1} {$violations && $round <= 2} {incr round} {
  set blockages {}
  foreach gap $gaps {
    lassign $gap name x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $name]
    lappend blockages [odb::dbObstruction_create $block $layer \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "5_route: round $round, [llength $nets] nets in violation routed again, [llength $blockages] gaps to a supply blocked"
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  lassign [read_violations $drc_report $block] violations nets gaps
  puts "5_route: $violations routing violations after round $round"
}
puts "5_route: $violations routing violations"

# Check antennas
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $build/reports/5_route_antennas.rpt

connect_supplies
save_stage $build/5_route_first.odb
