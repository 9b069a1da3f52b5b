# ccm_group hand-off views

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set source $::env(VIEW_SOURCE)
set views $::env(VIEW_DIR)

# One corner in this session
# With several corners loaded, every view gets the slow corner's clock-to-output, which hides hold at the top.
foreach lib [kit_libs $corner {L R SL}] {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $source

# Parasitics of the routed block, else placement estimates
set spef [file rootname $source].spef
if {[file exists [file rootname $source]_$corner.spef]} {
  read_spef [file rootname $source]_$corner.spef
} elseif {[file exists $spef]} {
  read_spef $spef
} else {
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement
}

# Clocks of the partition, without drivers, loads, derates or uncertainty
# The top applies its own. A driving cell on the clock port would be counted into every arc of the model.
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name mac_clk -period 2560 [get_ports mac_clk]
set placed [regexp {^[123]_} [file tail $source]]
if {!$placed} {
  set_propagated_clock [all_clocks]
}

# Data inputs at the transition that the top guarantees
# The model's setup and hold arcs are scalars, taken at the input transition set here. Taken at an ideal
# edge, they read a partition input that the top drove at 137 ps about 55 ps kinder than the flat run of
# both netlists did (flat-6: calendar_entry[0] to u_regs.request_wdata_q[0], +9.2 ps on the views,
# -45.7 ps flat). Every data input is taken at 40 ps, and each input pin of the model carries a
# max_transition of 40 ps, which the top's repair then meets at the pin.
set view_transition 40
set_input_transition $view_transition [all_inputs -no_clocks]

# Clock pins within the transitions that the top delivers
# Taken at an ideal edge, the model left out what the top tree's slew adds inside the partition: its latest
# clock-to-output came early, and its hold checks small. The model is taken at the high bound of each clock's
# budget; each check and the early ratio below take the bound that is worst for it.
source $::env(FLOW_DIR)/common/view_budgets.tcl
proc clock_transitions {bound} {
  foreach clock {core_clk mac_clk} {
    set slew [lindex [dict get $::clock_budgets $clock $::corner] [expr {$bound eq "high"}]]
    set_input_transition $slew [get_ports $clock]
  }
}
if {!$placed} {
  clock_transitions high
}

# Write the timing model, and the abstract once
set lib $views/ccm_group_$corner.lib
write_timing_model -library_name ccm_group_$corner -cell_name ccm_group $lib

# Put the transition limit on every data input pin
set file [open $lib]
set lines [split [read $file] \n]
close $file
set kept {}
set pin ""
set limited 0
foreach line $lines {
  lappend kept $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[string trim $line] eq "direction : input;" && $pin ni {"" core_clk mac_clk}} {
    lappend kept "      max_transition : $view_transition;"
    incr limited
  }
}
if {!$limited} {
  error "views: no input pin found in [file tail $lib]"
}
set file [open $lib w]
puts -nonewline $file [join $kept \n]
close $file
puts "views: $limited input pins limited to $view_transition ps in [file tail $lib]"

# Add the partition's on-chip variation and the worst transitions to the input checks
# write_timing_model ignores derates, and the top derates the model's delay arcs but never its check arcs,
# so the partition's own clock and data paths behind an input pin went underated. That read request pins
# 12 ps kinder in hold at FF and 19 ps kinder in setup at SS than the partition's constraints do. Each
# check arc takes the slack that the derates cost on the pin's worst path to its related clock.
# The model holds one value for each check, so each is taken where it is worst: setup with the data at
# 40 ps and the clock at its low bound, hold with the data at an ideal edge and the clock at its high bound.
# Hold taken at the model's own transitions read scan_in[4] into group 0's mac_clk chain 8.9 ps kinder at
# FF in shift than the flat run of release 1.0 did (rel-flat-1: -7.8 ps flat, +1.1 ps at the top).
proc input_slacks {checked} {
  set slacks {}
  foreach {port clock} $checked {
    foreach delay {min max} {
      set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
        -group_path_count 1]
      if {[llength $paths]} {
        dict set slacks $port $clock $delay [get_property [lindex $paths 0] slack]
      }
    }
  }
  return $slacks
}

# List each input pin with its related clocks
set file [open $lib]
set lines [split [read $file] \n]
close $file
set checked {}
set pin ""
set input 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set input 0
  } elseif {[string trim $line] eq "direction : input;"} {
    set input [expr {$pin ni {core_clk mac_clk}}]
  } elseif {$input && [regexp {related_pin : "(\w+)"} $line -> clock] && [list $pin $clock] ni $checked} {
    lappend checked [list $pin $clock]
  }
}
set checked [concat {*}$checked]
foreach {port clock} $checked {
  set_input_delay 0 -clock $clock -add_delay [get_ports $port]
}

# Time them as the model was taken, then with the partition's derates at each check's worst transitions
# The derates are the partition's functional constraints' own, taken from the file line by line.
set plain [input_slacks $checked]
set file [open $::env(FLOW_DIR)/../constraints/ccm_group.func.sdc]
set derates [regexp -all -inline -line {^set_timing_derate .*$} [read $file]]
close $file
if {![llength $derates]} {
  error "views: no set_timing_derate line in constraints/ccm_group.func.sdc"
}
foreach derate $derates {
  eval $derate
}
if {!$placed} {
  clock_transitions low
}
set derated(setup) [input_slacks $checked]
set_input_transition 0 [all_inputs -no_clocks]
if {!$placed} {
  clock_transitions high
}
set derated(hold) [input_slacks $checked]
set_input_transition $view_transition [all_inputs -no_clocks]

# Raise each setup and hold value by the slack lost
set kept {}
set pin ""
set check ""
set worst {hold 0.0 setup 0.0}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {related_pin : "(\w+)"} $line -> clock]} {
    set check ""
  } elseif {[regexp {timing_type : (hold|setup)_} $line -> found]} {
    set check $found
  } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set delay [expr {$check eq "hold" ? "min" : "max"}]
    if {[dict exists $plain $pin $clock $delay] && [dict exists $derated($check) $pin $clock $delay]} {
      set loss [expr {max(0.0, [dict get $plain $pin $clock $delay] - [dict get $derated($check) $pin $clock $delay])}]
      set line [format "%s%.5f%s" $head [expr {$value + $loss}] $tail]
      dict set worst $check [expr {max([dict get $worst $check], $loss)}]
    }
  }
  lappend kept $line
}
set file [open $lib w]
puts -nonewline $file [join $kept \n]
close $file
puts [format "views: the input checks of %d pins take the derates, up to %.1f ps of hold and %.1f ps of setup" \
  [expr {[llength $checked] / 2}] [dict get $worst hold] [dict get $worst setup]]

# The early ratio of the clocked outputs
# write_timing_model gives each register-to-output arc one value, the latest arrival, and the top times
# hold on that value too. Release 1.0's top read u_group4/reg_rdata[28] into its configuration decoder
# 14.6 ps later than the flat run did, +6.9 ps against -3.5 ps hold at SS (rel-flat-1): the partition's own
# earliest arrival there is 9 ps ahead of its latest, from its clock tree alone. The top's constraints
# derate the partition copies' delay arcs early by the ratio written here, the earliest arrival with the
# clocks at their low bounds over the latest at their high bounds, worst over every output and
# edge, times the partition's own early derate (make views-early checks the top's factor against it).
unset_timing_derate
source $::env(FLOW_DIR)/common/view_early.tcl
set outputs [clocked_outputs $lines {core_clk mac_clk}]
dict for {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}
if {!$placed} {
  clock_transitions low
}
set earliest [output_arrivals $outputs min]
if {!$placed} {
  clock_transitions high
}
set latest [output_arrivals $outputs max]
lassign [early_ratio $outputs $earliest $latest] ratio worst_output
write_early $views/ccm_group_$corner.early \
  "Written by flow/ccm_group/views.tcl: the early ratio of the partition's clocked outputs" \
  $corner $ratio $worst_output [dict size $outputs]

# Drop the clock tree path arcs of a view taken before the clock tree
# The model's arcs are then taken with ideal clocks, but its clock tree paths run through unbuffered gates
# and come to nanoseconds. The top subtracts them from the arcs while its own clocks are ideal, which made
# clock-to-output negative, so such a view stays ideal throughout.
if {$placed} {
  set file [open $lib]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {!$depth && [string trim $line] eq "timing() \{"} {
      set depth 1
      set group [list $line]
      continue
    }
    if {$depth} {
      lappend group $line
      incr depth [expr {[string match "*\{" $line] - [string match "*\}" [string trim $line]]}]
      if {!$depth && ![string match "*_clock_tree_path*" [join $group]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set file [open $lib w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "views: clock tree paths dropped from [file tail $lib]"
}

# Write the abstract once, obstructed whole on each metal layer
# The bloated obstructions follow the outermost cells, and their implant layers follow the threshold
# flavours in use, so both moved between the global-route and the final database. Whole outlines on the
# metal layers alone keep the abstract of every stage alike, and the top never places within the halo.
if {$corner eq "SS"} {
  set lef $views/ccm_group.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outline [format "RECT 0 0 %.3f %.3f ;" [expr {[[$block getDieArea] dx] / double($dbu)}] \
    [expr {[[$block getDieArea] dy] / double($dbu)}]]
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obs 0
  set keep_layer 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
    } elseif {$in_obs && $word eq "LAYER"} {
      set keep_layer [regexp {^M\d$} [lindex [string trim $line] 1]]
      if {$keep_layer} {
        lappend kept $line "     $outline"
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
  puts "views: [llength [lsearch -all $kept "    LAYER M*"]] metal obstructions in [file tail $lef]"
}
