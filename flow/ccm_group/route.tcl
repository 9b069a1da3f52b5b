# ccm_group detailed route

source $::env(FLOW_DIR)/common/openroad.tcl
set build $::env(BUILD_DIR)
open_stage $build/5_1_groute.odb $::env(SDC_FILE)

# Route on the global route's guides, within the layers that the setup gave (M2 to M6)
# The router's late iterations can spend 20 minutes each on a last few violations without clearing them,
# so it stops after 40. The nets that are still in violation then lose their wires and are routed again
# on their guides, with the rest in place, for at most two rounds.
# Where a violation lies between a signal wire and a supply shape, the router put the wire back on the same
# track in every round: in the release build on 12 threads, net7133 stayed 15 nm from the VDD landing of
# an M5 strap's via stack on M3 for 25 iterations and a second pass. The gap that such a violation marks
# is then blocked on its layer while the signal nets are routed again, so that they take another track,
# and the blockage is removed afterwards.

# {count signal-nets {layer x0 y0 x1 y1 ...}}: the violations in the report, the signal nets in them, and the
# gaps that lie between a signal net and a supply net
proc read_violations {report block} {
  if {![file exists $report]} {
    return {0 {} {}}
  }
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type:} $text]
  set signals {}
  set gaps {}
  set pattern {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  set parsed 0
  foreach {all srcs x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
    incr parsed
    set supply 0
    set found {}
    foreach name [regexp -all -inline {net:[^\s]+} $srcs] {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] in {POWER GROUND}} {
        set supply 1
      } else {
        lappend found $net
      }
    }
    lappend signals {*}$found
    if {$supply && [llength $found]} {
      lappend gaps [list $layer $x0 $y0 $x1 $y1]
    }
  }
  if {$parsed != $count} {
    error "route: read $parsed of the $count violations in $report"
  }
  return [list $count [lsort -unique $signals] $gaps]
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set drc_report $build/reports/5_route_drc.rpt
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
save_stage $build/5_route.odb
if {$violations} {
  error "route: $violations routing violations, see reports/5_route_drc.rpt"
}
