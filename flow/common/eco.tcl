# Threshold-swap ECO procedures

# Note every cell's master
proc note_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# List the cells whose master changed, for a session on the routed database
proc write_swaps {masters file_name} {
  set file [open $file_name w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters [$inst getName]]} {
      puts $file [list [$inst getName] $master]
    }
  }
  close $file
}

# Cells of a path's data part
# The path lists its pins from the endpoint back to the clock source, so the walk stops at the port,
# macro or register that launches it, before the clock tree.
proc path_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[string first / [get_full_name $pin]] < 0} {
      break
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [regexp {^(S?DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
      break
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Swap a cell to another threshold flavour of the same layout
# The flavours differ only in their implant layers, so no wire has to move.
proc swap_vt {inst to} {
  global dont_use_cells
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> stem from] || $from eq $to} {
    return 0
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $stem$to]} {
      return 0
    }
  }
  set master [[ord::get_db] findMaster $stem$to]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Move the cells of the paths under the setup margin to SLVT, round by round, and count them
proc speed_up_paths {path_count margin} {
  set swaps 0
  for {set round 0} {$round < 20} {incr round} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count \
      -endpoint_path_count 1 -slack_max $margin] {
      lappend cells {*}[path_cells $path_end]
    }
    set swapped 0
    foreach inst [lsort -unique $cells] {
      incr swapped [swap_vt $inst SL]
    }
    incr swaps $swapped
    if {!$swapped} {
      break
    }
  }
  return $swaps
}

# Worst slew at the loads of a cell's outputs, in ps
proc load_slew {outputs} {
  set worst 0.0
  foreach pin $outputs {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
  }
  return $worst
}

# Move the given cells to RVT, each only while its outputs keep the setup margin and, where a limit is
# given, their loads' slew stays under it, and count them
proc slow_down_cells {cells margin {slew_limit ""}} {
  set swaps 0
  foreach inst [lsort -unique $cells] {
    set before [$inst getMaster]
    if {![swap_vt $inst R]} {
      continue
    }
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {[tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]] < $margin
        || ($slew_limit ne "" && [load_slew $outputs] > $slew_limit)} {
      $inst swapMaster $before
    } else {
      incr swaps
    }
  }
  return $swaps
}

# Slew at a pin at the typical corner, the worse of its rise and fall
proc typical_slew {pin} {
  global typical_scene
  if {![info exists typical_scene]} {
    array set keys {-scenes typical}
    set typical_scene [sta::parse_scenes_or_all keys]
  }
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew_scenes_string rise $typical_scene max 0 2], \
    [$vertex slew_scenes_string fall $typical_scene max 0 2])}]
}

# Count the register clock pins over the limit on each clock net, and the worst slew
proc slow_clock_nets {limit} {
  set nets {}
  set worst 0
  foreach pin [all_registers -clock_pins] {
    set slew [typical_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      dict incr nets [[sta::sta_to_db_pin $pin] getNet]
    }
  }
  return [list $worst $nets]
}

# Clock nets of the register pins over a slew in ps at the slow corner, macros left out
proc slow_register_leaves {limit} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock] && [get_property $pin slew_max] > $limit} {
      dict incr nets [$iterm getNet]
    }
  }
  return [dict keys $nets]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Move the drivers of clock nets to SLVT, with the buffer ahead of each, and count the swaps
# Clock gates stay as they are, since the kit update bans SLVT gates.
proc drive_by_slvt {nets} {
  set swaps 0
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    incr swaps [swap_vt $driver SL]
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [set upstream [driver_of [$input getNet]]] ne ""} {
      incr swaps [swap_vt $upstream SL]
    }
  }
  return $swaps
}

# Count logic cells and SLVT cells, without taps, fill and macros
proc slvt_cells {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Pins over their slew limit, with their slew, above a floor in ps
# Ports in the report are passed over. Any other name that is no pin stops the session.
proc slew_violators {{floor 0}} {
  tee -variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach {line name slew} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      if {$slew > $floor} {
        lappend pins [list $pin $slew]
      }
    } elseif {![llength [get_ports -quiet $name]]} {
      error "eco: slew report names $name, which is no pin or port"
    }
  }
  return $pins
}

# Endpoints of the given hold paths that a macro launches with no data cell between
proc macro_read_ends {path_ends} {
  set endpoints {}
  foreach path_end $path_ends {
    if {[llength [path_cells $path_end]]} {
      continue
    }
    set output [lindex [[$path_end path] pins] 1]
    if {$output ne "" && [string first / [get_full_name $output]] >= 0
        && [[[sta::sta_to_db_inst [get_cells -of_objects $output]] getMaster] isBlock]} {
      lappend endpoints [get_property $path_end endpoint]
    }
  }
  return $endpoints
}

# Move the clock drivers of the registers that capture those paths to SLVT, and count them
# An SRAM's read data runs straight to its capture registers, so no data cell can be slowed down, and a later
# SRAM clock would move the partition's earliest clock latency in its timing views. An earlier capture
# clock leaves the views as they are. A swap is kept only while the paths into the driver's registers keep
# the setup margin and the paths they launch keep the hold margin at both corners.
proc advance_capture_clocks {endpoints setup_margin hold_margin} {
  set swaps 0
  set seen {}
  foreach endpoint $endpoints {
    set cell [get_cells -of_objects $endpoint]
    set clock_pin [lindex [lmap pin [get_pins -of_objects $cell] {
      expr {[get_property $pin lib_pin_name] eq "CLK" ? $pin : [continue]}
    }] 0]
    if {$clock_pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $clock_pin]
    set driver [driver_of [sta::sta_to_db_net $net]]
    if {$driver eq "" || [lsearch -exact $seen $driver] >= 0 || [regexp {^ICG} [[$driver getMaster] getName]]} {
      continue
    }
    lappend seen $driver
    set before [$driver getMaster]
    if {![swap_vt $driver SL]} {
      continue
    }
    set registers [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
    set setup [lmap path [find_timing_paths -to $registers -path_delay max -scenes slow -group_path_count 1] {
      get_property $path slack
    }]
    set hold {}
    foreach scene {fast slow} {
      foreach path [find_timing_paths -from $registers -path_delay min -scenes $scene -group_path_count 1] {
        lappend hold [get_property $path slack]
      }
    }
    if {![llength $setup] || ![llength $hold]
        || [tcl::mathfunc::min {*}$setup] < $setup_margin || [tcl::mathfunc::min {*}$hold] < $hold_margin} {
      $driver swapMaster $before
    } else {
      incr swaps
    }
  }
  return $swaps
}
