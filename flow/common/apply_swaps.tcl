# Threshold swaps on a routed database

# Read the routed database as the router left it
# An extraction in the session that decided the swaps dropped the router's patch shapes, so the swaps are
# applied here to an untouched copy.
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set file [open $::env(ECO_SWAPS)]
set swaps [split [string trim [read $file]] \n]
close $file

# Swap each listed cell
set count 0
foreach line $swaps {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swaps: no cell $name or no master $master_name"
  }
  $inst swapMaster $master
  incr count
}
puts "swaps: $count cells swapped"

# Widen the listed clock drivers into the fill beside them
# Each line names the driver, its master before and after, its new place and the fill cells it takes.
# The fill is taken out, the driver put in place, and the rest of the gap filled again with the flow's
# fill cells.
if {[info exists ::env(ECO_WIDENED)]} {
  source [file join [file dirname [file normalize [info script]]] kit.tcl]
  set file [open $::env(ECO_WIDENED)]
  set widened [split [string trim [read $file]] \n]
  close $file
  set freed 0
  set drivers 0
  foreach line $widened {
    if {$line eq ""} {
      continue
    }
    set fill [lassign $line name old_name master_name x y]
    set inst [$block findInst $name]
    set old_master [[ord::get_db] findMaster $old_name]
    if {$inst eq "NULL" || $old_master eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
      error "swaps: $name is not a $master_name after the swaps"
    }
    foreach fill_name $fill {
      set fill_inst [$block findInst $fill_name]
      if {$fill_inst eq "NULL"} {
        error "swaps: no fill cell $fill_name beside $name"
      }
      incr freed [[$fill_inst getMaster] getWidth]
      odb::dbInst_destroy $fill_inst
    }
    $inst setLocation $x $y
    incr freed [expr {[$old_master getWidth] - [[$inst getMaster] getWidth]}]
    incr drivers
  }
  if {$drivers} {
    # The fill placer matches each gap's flavour to its neighbours', so it is given every flavour
    set fill_masters {}
    foreach vt $vt_tags {
      foreach cell $filler_cells {
        lappend fill_masters [regsub {_R$} $cell _$vt]
      }
    }
    set before [llength [$block getInsts]]
    filler_placement -prefix ECOFILL_ $fill_masters
    set placed 0
    foreach inst [$block getInsts] {
      if {[string match ECOFILL_* [$inst getName]]} {
        incr placed [[$inst getMaster] getWidth]
      }
    }
    puts "swaps: $drivers clock drivers widened, [expr {[llength [$block getInsts]] - $before}] fill cells placed"
    if {$placed != $freed} {
      error "swaps: the new fill covers $placed database units of width, and the widened drivers left $freed"
    }
  }
}
write_db $::env(ECO_TARGET)
write_verilog [file rootname $::env(ECO_TARGET)].v
