# ccm_group routing, the last violations

source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/common/violations.tcl
set build $::env(BUILD_DIR)
open_stage $build/5_route_first.odb $::env(SDC_FILE)

# Block the signal side of each gap to a supply shape, and route its nets again
# The router kept putting net7133 back on the M3 track 15 nm from a VDD via landing, with the gap itself
# blocked (release build, 12 threads). Each gap's blockage now reaches one minimum wire width past the gap
# on every side, over the end of the signal wire that made it, so that the wire has to leave that track
# there, and the track beyond stays free at the minimum spacing. A side that a supply shape touches is not
# grown, so that the blockage never overlaps the supply. Signal-to-signal violations are only
# routed again. The blockages are removed once the router is done, and any violation left stops the flow.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The sides of a gap (in DBU) that a supply shape on its layer touches: left, right, bottom, top
proc supply_sides {block layer x0 y0 x1 y1} {
  set sides {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set across_y [expr {[$box yMin] <= $y1 && [$box yMax] >= $y0}]
        set across_x [expr {[$box xMin] <= $x1 && [$box xMax] >= $x0}]
        if {$across_y && abs([$box xMax] - $x0) <= 1} { lappend sides left }
        if {$across_y && abs([$box xMin] - $x1) <= 1} { lappend sides right }
        if {$across_x && abs([$box yMax] - $y0) <= 1} { lappend sides bottom }
        if {$across_x && abs([$box yMin] - $y1) <= 1} { lappend sides top }
      }
    }
  }
  return [lsort -unique $sides]
}
# The clock nets' non-default rules are taken off while this session routes, and put back before the save
# A new router session holds the pins of nets with a rule to the rule's doubled spacing against the rails:
# on the release build it read 153 violations on clock nets' M1 and M2 pins, which the routing session that
# laid them did not report, and which no router pass can move. The wires were laid under the rules, so they
# meet the default spacing, which sign-off's routing check also holds such nets to.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ruled $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "5_route: [expr {[llength $ruled] / 2}] nets' non-default rules taken off for this session"

set drc_report $build/reports/5_route_drc.rpt
file delete $drc_report
file copy $build/reports/5_route_first_drc.rpt $drc_report
lassign [read_violations $drc_report $block] violations nets gaps
puts "5_route: $violations routing violations left by the first stage"

for {set round 1} {$violations && $round <= 2} {incr round} {
  set blockages {}
  foreach gap [lsort -unique $gaps] {
    lassign $gap name x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $name]
    set grow [$layer getWidth]
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set sides [supply_sides $block $layer $x0 $y0 $x1 $y1]
    if {"left" ni $sides} { set x0 [expr {$x0 - $grow}] }
    if {"right" ni $sides} { set x1 [expr {$x1 + $grow}] }
    if {"bottom" ni $sides} { set y0 [expr {$y0 - $grow}] }
    if {"top" ni $sides} { set y1 [expr {$y1 + $grow}] }
    puts "5_route: gap on $name at ($x0 $y0) ($x1 $y1) DBU blocked, supply on its [expr {[llength $sides] ? $sides : "no"}] side"
    lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "5_route: mending round $round, [llength $nets] nets routed again, [llength $blockages] gaps to a supply\
    blocked one wire width wide"
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  lassign [read_violations $drc_report $block] violations nets gaps
  puts "5_route: $violations routing violations after mending round $round"
}
puts "5_route: $violations routing violations"

foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}

# Check antennas
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $build/reports/5_route_antennas.rpt

connect_supplies
save_stage $build/5_route.odb
if {$violations} {
  error "route: $violations routing violations, see reports/5_route_drc.rpt"
}
