# Kit-update ECO procedures

# Class of a banned cell, in the kit update's order
proc banned_class {name} {
  if {![regexp {^([A-Z0-9]+)x(\d*p?\d+)[A-Za-z]*_ASAP7_75t_(L|R|SL)$} $name -> function drive flavour]} {
    error "eco: banned cell $name has no drive field"
  }
  if {$flavour eq "SL" && [string match ICG* $function]} {
    return "clock gate"
  } elseif {$flavour eq "SL" && [regexp {^(DFF|SDF)} $function]} {
    return "flip-flop"
  } elseif {$flavour eq "SL" && [regexp {^(DHL|DLL)} $function]} {
    return "latch"
  }
  return "below x1"
}

# Signal pin shapes of a master, by pin and layer
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] $boxes
  }
  return $shapes
}

# Check that every pin shape of one master lies inside a shape of the same pin of another
# The routed wires then still land on pin metal, so the swap needs no routing.
proc covers {new old} {
  set new_shapes [pin_shapes $new]
  set old_shapes [pin_shapes $old]
  if {[lsort [dict keys $new_shapes]] ne [lsort [dict keys $old_shapes]]} {
    return 0
  }
  dict for {pin boxes} $old_shapes {
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set inside 0
      foreach other [dict get $new_shapes $pin] {
        lassign $other other_layer a0 b0 a1 b1
        if {$other_layer eq $layer && $a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

# Find a legal cell of the same function and footprint for a banned master
# The same drive in LVT and then RVT comes first, then the other drives of the function, weakest first
# and the cell's own flavour ahead of the others. The kit's function and pin names stand for the
# Liberty function.
proc legal_twin {master} {
  global banned
  regexp {^([A-Z0-9]+)x(\d*p?\d+)([A-Za-z]*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> function drive variant flavour
  set candidates {}
  foreach to {L R} {
    lappend candidates ${function}x$drive${variant}_ASAP7_75t_$to
  }
  set others {}
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {[regexp {^([A-Z0-9]+)x(\d*p?\d+)[A-Za-z]*_ASAP7_75t_(L|R|SL)$} [$other getName] -> other_function other_drive other_flavour]
          && $other_function eq $function && $other_flavour in [list $flavour L R]} {
        lappend others [list [expr {$other_flavour ne $flavour}] [string map {p .} $other_drive] [$other getName]]
      }
    }
  }
  foreach entry [lsort -index 1 -real [lsort -index 0 -integer $others]] {
    lappend candidates [lindex $entry 2]
  }
  foreach name $candidates {
    set candidate [[ord::get_db] findMaster $name]
    if {$candidate eq "NULL" || [info exists banned($name)]} {
      continue
    }
    if {[$candidate getWidth] == [$master getWidth] && [$candidate getHeight] == [$master getHeight]
        && [covers $candidate $master]} {
      return $candidate
    }
  }
  return ""
}

# Swap every banned instance for its legal twin, and report each class
proc replace_banned {} {
  global banned
  set block [ord::get_db_block]
  set classes {flip-flop latch {clock gate} {below x1}}
  foreach class $classes {
    set found($class) 0
    set replaced($class) 0
  }
  set twins {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists banned($name)]} {
      continue
    }
    set class [banned_class $name]
    incr found($class)
    if {![dict exists $twins $name]} {
      dict set twins $name [legal_twin [$inst getMaster]]
    }
    set twin [dict get $twins $name]
    if {$twin eq ""} {
      puts "eco: [$inst getName] ($name) has no legal cell of the same function and footprint"
      continue
    }
    $inst swapMaster $twin
    incr replaced($class)
    puts "eco: [$inst getName] $name -> [$twin getName]"
  }
  foreach class $classes {
    puts [format "eco: banned %-10s %5d found, %5d replaced" $class $found($class) $replaced($class)]
  }
}

# Hold the SLVT share under 35% of the cells, leaving the cells that match a pattern alone
# swap_vt is wrapped so that no swap to SLVT goes past the share. The caller counts again after each
# step, since a cell put back by slow_down_cells bypasses the wrapper.
proc limit_slvt_share {{fixed ""}} {
  global slvt_count slvt_limit fixed_cells
  lassign [slvt_cells] cells slvt_count
  set slvt_limit [expr {int(floor(0.35 * $cells))}]
  set fixed_cells $fixed
  rename ::swap_vt ::swap_vt_any
  proc ::swap_vt {inst to} {
    global slvt_count slvt_limit fixed_cells
    if {$fixed_cells ne "" && [string match $fixed_cells [$inst getName]]} {
      return 0
    }
    set from [[$inst getMaster] getName]
    if {$to eq "SL" && $slvt_count >= $slvt_limit} {
      return 0
    }
    if {![swap_vt_any $inst $to]} {
      return 0
    }
    if {$to eq "SL"} {
      incr slvt_count
    } elseif {[string match *_SL $from]} {
      incr slvt_count -1
    }
    return 1
  }
  puts "eco: $slvt_count SLVT cells of $cells, at most $slvt_limit"
}

# Mend the pins over their slew limit by threshold swaps, and count them
# The driver goes to SLVT where the kit allows it. A flop or clock gate cannot, so its loads go to RVT,
# whose inputs are the lightest, each only while its outputs keep the setup margin.
proc swap_for_slew {setup_margin} {
  set swaps 0
  for {set round 0} {$round < 3} {incr round} {
    set violators [slew_violators]
    if {![llength $violators]} {
      break
    }
    foreach entry $violators {
      set net [[sta::sta_to_db_pin [lindex $entry 0]] getNet]
      set driver [driver_of $net]
      if {$driver ne "" && [swap_vt $driver SL]} {
        incr swaps
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
          lappend loads [$iterm getInst]
        }
      }
      incr swaps [slow_down_cells $loads $setup_margin]
    }
  }
  return $swaps
}
