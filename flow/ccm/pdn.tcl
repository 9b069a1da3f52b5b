# ccm power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add standard cell rails and band straps
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add M7 straps over the whole core
# Each strap is centred in the free part of a 24-track unit of the M7 reservation: VDD in every eighth unit
# and VSS four units later.
set m7_unit 1.536
set m7_first [expr {ceil(([lindex $core_area 0] - 0.496) / 12.288) * 12.288 + 0.496}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {6.144 - 0.544}] -pitch 12.288 \
  -offset [expr {$m7_first - [lindex $core_area 0]}]

# Add an M7 pair over the middle of each partition
# The drop analysis draws a partition's current at the middle of each M6 supply pin. The partition pitch is
# no multiple of the M7 pitch, so that middle lay up to 6 um from the nearest strap, and the current ran
# along the pins and the narrow M7 straps to M8: most of the 3.8% VDD drop of signoff-top-1. Each
# partition gets a strap of each net in the free units on either side of its middle.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ccm_group"} {
    continue
  }
  set box [[$inst findITerm VDD] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set left [expr {int(floor(($middle - $m7_first) / $m7_unit))}]
  set nets [dict create $left VDD [expr {$left + 1}] VSS]
  foreach unit [list $left [expr {$left + 1}]] {
    switch [expr {$unit % 8}] {
      0 { set nets [dict create $unit VDD [expr {2 * $left + 1 - $unit}] VSS] }
      4 { set nets [dict create $unit VSS [expr {2 * $left + 1 - $unit}] VDD] }
    }
  }
  dict for {unit net} $nets {
    if {$unit % 4 == 0} {
      continue
    }
    add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 12.288 -number_of_straps 1 -nets $net \
      -offset [expr {$m7_first + $unit * $m7_unit - [lindex $core_area 0]}]
  }
}

# Add M8 pairs over the partitions' supply pins
# A partition's VDD and VSS pins (0.288 um wide) lie in pairs 0.384 um apart every 5.4 um. Each pair gets a VSS strap
# 1.3 um below and a VDD strap 1.3 um above its centre, so that V7 lands beside V6 on every pin. At the
# 6.25 um pitch of top-eco-4, M8 and M7 took 3.5 mV of the 11.7 mV VSS drop (1.68%) at u_group3.
set pair_centre {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ccm_group"} {
    set vdd_low [[[$inst findITerm VDD] getBBox] yMin]
    set vss_low [[[$inst findITerm VSS] getBBox] yMin]
    set pair_centre [expr {($vdd_low + $vss_low) / 2.0 / $dbu + 0.144}]
    break
  }
}
set m8_offset [expr {fmod($pair_centre - 1.3 - [lindex $core_area 1], 5.4)}]
# Keep the first strap inside the core
if {$m8_offset < 0.8} {
  set m8_offset [expr {$m8_offset + 5.4}]
}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset $m8_offset -starts_with GROUND

# Add the M9 straps
# The offset counts from the core's corner to the centre of the first VDD strap, under the first bump.
# Each net gets a second strap in every 25 um, 6.25 um off the bump straps, and every strap is 2 um
# wide, the deck's maximum (M9.W.5). M9 and V8 took 5.6 mV of the 11.7 mV VSS drop of top-eco-4.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing [expr {12.5 - 2.0}] -pitch 25.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing [expr {12.5 - 2.0}] -pitch 25.0 -offset 10.25 \
  -starts_with GROUND
# With both changes patched into top-eco-4's database, its sign-off loads and bump points read
# 1.35% on VDD (u_group2) and 1.26% on VSS (u_group3) against 1.4%.

# Connect the layers
# V6 and V8 arrays get a wider cut pitch than the generated default, which breaks the deck's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land M7 straps on the partitions' M6 supply pins
# The grid keeps 1.08 um off the partitions' north and south edges, half the rows' halo. With the full
# 2.16 um, the M5 straps stopped short of the rail at the outer edge of the row next to each partition,
# which then reached the grid only at the die's ends, 400 um away, and dropped 31% (VSS, signoff-top-1).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ccm_group -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
