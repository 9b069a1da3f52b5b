# ccm hand-off views

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set source $::env(VIEW_SOURCE)
set views $::env(VIEW_DIR)

# Read one corner, with the partitions' model of the same corner
# With several corners loaded, every view gets the slow corner's clock-to-output, which hides hold at the chip.
foreach lib [kit_libs $corner {L R SL}] {
  read_liberty $lib
}
read_liberty $::env(GROUP_LIB)
read_db $source

# Compare the partition's abstract in the database with the one handed off
# read_db replaces every library read before it, so the ccm_group master is the abstract the top was built
# on. A top finished on other partition views than these would hand off a model of another design.
set master [[ord::get_db] findMaster ccm_group]
if {$master eq "NULL"} {
  error "views: no ccm_group master in $source"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set file [open $::env(GROUP_LEF)]
set text [read $file]
close $file
if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> width height]} {
  error "views: no SIZE in $::env(GROUP_LEF)"
}
set lef_pins [lsort [lmap pin [regexp -all -inline -line {^\s*PIN\s+\S+} $text] {lindex $pin 1}]]
set db_pins [lsort [lmap term [$master getMTerms] {$term getName}]]
set db_size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
if {abs([lindex $db_size 0] - $width) > 0.001 || abs([lindex $db_size 1] - $height) > 0.001} {
  error "views: ccm_group is [join $db_size { x }] um in $source and $width x $height um in $::env(GROUP_LEF)"
}
if {$lef_pins ne $db_pins} {
  error "views: the pins of ccm_group in $source differ from $::env(GROUP_LEF)"
}
puts "views: ccm_group in $source matches $::env(GROUP_LEF), [llength $db_pins] pins"

# Read the routed wires, one extraction for every corner
read_spef [file rootname $source].spef

# Define the top's clocks, without drivers, loads, derates or uncertainty
# The chip applies its own. A driving cell on a clock port would be counted into every arc of the model.
create_clock -name core_clk -period 941 [get_ports core_clk]
set clock_ports core_clk
for {set group 0} {$group < 8} {incr group} {
  create_clock -name mac_clk_$group -period 2560 [get_ports mac_clk_$group]
  lappend clock_ports mac_clk_$group
}
set_propagated_clock [all_clocks]

# Write the timing model
set lib $views/ccm_$corner.lib
write_timing_model -library_name ccm_$corner -cell_name ccm $lib
puts "views: [file tail $lib]"

# The early ratio of the top's clocked outputs
# Each register-to-output arc of the model holds the latest arrival, so the chip's hold checks at the
# top's outputs would read it too. Beside each model goes the earliest arrival over the latest, worst over
# every clocked output and edge (ccm_CORNER.early), for the chip to derate the block's delay arcs early by.
# The partition copies' arcs are their latest arrivals too: for the earliest arrival they are derated
# early by the partition's own ratio of the same corner, which its views wrote beside its model.
source $::env(FLOW_DIR)/common/view_early.tcl
set file [open $lib]
set lines [split [read $file] \n]
close $file
set outputs [clocked_outputs $lines $clock_ports]
dict for {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}
set group_ratio [read_early [file rootname $::env(GROUP_LIB)].early $corner]
set_timing_derate -early $group_ratio -cell_delay [get_cells -filter "ref_name == ccm_group" *]
set earliest [output_arrivals $outputs min]
set latest [output_arrivals $outputs max]
lassign [early_ratio $outputs $earliest $latest] ratio worst_output
write_early $views/ccm_$corner.early \
  "Written by flow/ccm/views.tcl: the early ratio of the top's clocked outputs, the partitions' ratio $group_ratio taken" \
  $corner $ratio $worst_output [dict size $outputs]
unset_timing_derate

# Convert a database distance to microns
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Write the abstract once, obstructed whole on each metal layer but for the M7 tracks left to the chip
# The occupied layers are bloated to the outline as for the partition, because the top's wires leave no room
# for the chip between them and an abstract that followed them would list every wire. The top's own M7
# blockages mark the tracks reserved for chip routes. Each opening is widened by one spacing (pitch less
# width), so the obstruction ends at the edge of the top's outermost track and a chip wire on the first
# free track keeps legal spacing.
if {$corner eq "SS"} {
  set lef $views/ccm.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set m7 [[ord::get_db_tech] findLayer M7]
  set spacing [expr {[$m7 getPitch] - [$m7 getWidth]}]

  # List the reserved strips from the block's M7 blockages, each spanning the die
  set strips {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} {
      continue
    }
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      error "views: the M7 blockage at x = [expr {[$box xMin] / double($dbu)}] um does not span the die"
    }
    lappend strips [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
  }
  if {![llength $strips]} {
    error "views: no M7 blockages in $source, so no tracks are left to the chip"
  }

  # Cover M7 between the strips
  set m7_rects {}
  set x [$die xMin]
  foreach strip [lsort -integer -index 0 $strips] {
    lassign $strip left right
    if {$left > $x} {
      lappend m7_rects "     RECT [um $x] [um [$die yMin]] [um $left] [um [$die yMax]] ;"
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$die xMax]} {
    lappend m7_rects "     RECT [um $x] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;"
  }
  set outline "     RECT [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;"

  # Rewrite the obstructions, metal layers only
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obs 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
    } elseif {$in_obs && $word eq "LAYER"} {
      set layer [lindex [string trim $line] 1]
      if {$layer eq "M7"} {
        lappend kept $line {*}$m7_rects
      } elseif {[regexp {^M\d$} $layer]} {
        lappend kept $line $outline
      }
      continue
    } elseif {$in_obs} {
      continue
    }
    lappend kept $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "views: [llength $strips] M7 strips left open in [file tail $lef], [llength $m7_rects] M7 obstructions"
}
