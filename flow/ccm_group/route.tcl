# ccm_group detailed route

source $::env(FLOW_DIR)/common/openroad.tcl
set build $::env(BUILD_DIR)
open_stage $build/5_1_groute.odb $::env(SDC_FILE)

# Route on the global route's guides, within the layers that the setup gave (M2 to M6)
# The router's late iterations can spend 20 minutes each on a last few violations without clearing them,
# so it stops after 40. The nets that are still in violation then lose their wires and are routed again
# on their guides, with the rest in place.
proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set text [read $file]
  close $file
  return [list [regexp -all -line {^\s*violation type:} $text] \
    [lsort -unique [regexp -all -inline {net:[^\s]+} $text]]]
}

set drc_report $build/reports/5_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1
lassign [count_violations $drc_report] violations nets
puts "5_route: $violations routing violations after the first pass"

if {$violations} {
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "5_route: [llength $nets] nets in violation routed again"
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
  lassign [count_violations $drc_report] violations nets
}
puts "5_route: $violations routing violations"

# Check antennas
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $build/reports/5_route_antennas.rpt

connect_supplies
save_stage $build/5_route.odb
if {$violations} {
  error "route: $violations routing violations, see reports/5_route_drc.rpt"
}
