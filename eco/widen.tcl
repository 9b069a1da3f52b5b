# ccm kit-update ECO: clock drivers widened into the fill beside them

# A threshold swap can do no more once a leaf's driver is SLVT. The next drives of the same buffer keep
# the input pin and the output's rails where the smaller cell had them and grow to the side, so a wider
# driver can take the fill or decap cells beside it and keep its routed wires, as long as every via that
# lands on one of its pins still lands on the new pin metal. Each via is checked, and a driver whose vias
# don't all land stays as it is.

# The points where a net's wires drop onto M1 pin metal
proc pin_via_points {net} {
  set points {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $points
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  # Operations of the decoder: 4 and 5 are points, 6 a block via, 7 a tech via, 12 the end
  while {[set op [$decoder next]] != 12} {
    if {$op == 4 || $op == 5} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op == 6 || $op == 7} {
      set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
      if {[[$via getBottomLayer] getName] eq "M1" && [llength $point] == 2} {
        lappend points $point
      }
    }
  }
  return $points
}

proc on_pin_metal {iterm x y} {
  foreach entry [$iterm getGeometries] {
    lassign $entry layer rect
    if {[$layer getName] eq "M1" && [$rect xMin] <= $x && $x <= [$rect xMax] && [$rect yMin] <= $y
        && $y <= [$rect yMax]} {
      return 1
    }
  }
  return 0
}

# The vias on each signal pin of a cell, as {pin x y}
proc cell_pin_vias {inst} {
  set vias {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set found 0
    foreach point [pin_via_points $net] {
      if {[on_pin_metal $iterm {*}$point]} {
        lappend vias [list [[$iterm getMTerm] getName] {*}$point]
        incr found
      }
    }
    if {!$found} {
      return ""
    }
  }
  return $vias
}

# Fill and decap cells under a span of a cell's row, or "" if anything else is there or the row ends
proc fill_under {inst x0 x1} {
  set box [$inst getBBox]
  set y0 [$box yMin]
  set row_found 0
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $y0 && [$row_box xMin] <= $x0 && $x1 <= [$row_box xMax]} {
      set row_found 1
      break
    }
  }
  if {!$row_found} {
    return ""
  }
  set fill {}
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] != $y0 || [$other_box xMax] <= $x0 || [$other_box xMin] >= $x1} {
      continue
    }
    if {[[$other getMaster] getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
      return ""
    }
    lappend fill $other
  }
  return [list ok {*}$fill]
}

# The worst slew at the loads of a net
proc load_slew_of {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Widen the drivers of the listed nets, each to the smallest next drive that brings its loads under the
# target, or else to the widest that fits, and return {name master new_master x y fill...} for each one.
proc widen_into_fill {nets target} {
  global dont_use_cells
  set widened {}
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set before [load_slew_of $net]
    if {$before <= $target} {
      continue
    }
    set master [$driver getMaster]
    if {![regexp {^([A-Z]+)x(\d+)f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> function drive flavour]} {
      puts "eco: widen: [$driver getName] ([$master getName]) is not a sized buffer, left as it is"
      continue
    }
    set vias [cell_pin_vias $driver]
    if {![llength $vias]} {
      puts "eco: widen: [$driver getName] has a pin without a via on its metal, left as it is"
      continue
    }
    set candidates {}
    foreach library [[ord::get_db] getLibs] {
      foreach other [$library getMasters] {
        set name [$other getName]
        if {[regexp "^${function}x(\\d+)f?_ASAP7_75t_${flavour}\$" $name -> other_drive] && $other_drive > $drive
            && [$other getHeight] == [$master getHeight] && [$other getWidth] > [$master getWidth]} {
          set allowed 1
          foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} {
              set allowed 0
            }
          }
          if {$allowed} {
            lappend candidates [list $other_drive [$other getWidth] $other]
          }
        }
      }
    }
    set old_box [$driver getBBox]
    lassign [$driver getLocation] old_x old_y
    set orient [$driver getOrient]
    set best ""
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $candidates]] {
      lassign $entry other_drive width candidate
      # The cell grows away from its own x origin, which a mirror about the y axis puts on the right
      set grow [expr {$width - [$master getWidth]}]
      set x [expr {$orient in {R0 MX} ? $old_x : $old_x - $grow}]
      set under [fill_under $driver [expr {min($x, [$old_box xMin])}] [expr {max($x + $width, [$old_box xMax])}]]
      if {$under eq ""} {
        continue
      }
      $driver swapMaster $candidate
      $driver setLocation $x $old_y
      set landed 1
      foreach via $vias {
        lassign $via pin via_x via_y
        if {![on_pin_metal [$driver findITerm $pin] $via_x $via_y]} {
          set landed 0
        }
      }
      if {$landed} {
        set best [list [$driver getName] [$master getName] [$candidate getName] $x $old_y \
          {*}[lmap cell [lrange $under 1 end] {$cell getName}]]
        if {[load_slew_of $net] <= $target} {
          break
        }
      } else {
        $driver swapMaster $master
        $driver setLocation $old_x $old_y
      }
    }
    if {$best eq ""} {
      $driver swapMaster $master
      $driver setLocation $old_x $old_y
      puts "eco: widen: [$driver getName] ([$master getName]) has no wider drive that fits the fill beside it"
      continue
    }
    if {[[$driver getMaster] getName] ne [lindex $best 2]} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $best 2]]
      $driver setLocation [lindex $best 3] $old_y
    }
    puts [format "eco: widen: %s %s -> %s over %d fill cells, load slew %.1f -> %.1f ps (slow)" [$driver getName] \
      [$master getName] [lindex $best 2] [llength [lrange $best 5 end]] $before [load_slew_of $net]]
    lappend widened $best
  }
  return $widened
}
