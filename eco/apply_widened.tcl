# ccm kit-update ECO: widen the listed clock drivers into the fill beside them
# Run on the database that flow/common/apply_swaps.tcl wrote with the threshold swaps. Each line of
# ECO_WIDENED names the driver, its master before and after, its new place and the fill cells it takes
# (eco/widen.tcl decides them). The fill is taken out, the driver put in place, and the rest of the gap
# filled again with the flow's fill cells.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common kit.tcl]
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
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
    error "widen: $name is not a $master_name after the swaps"
  }
  foreach fill_name $fill {
    set fill_inst [$block findInst $fill_name]
    if {$fill_inst eq "NULL"} {
      error "widen: no fill cell $fill_name beside $name"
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
  puts "widen: $drivers clock drivers widened, [expr {[llength [$block getInsts]] - $before}] fill cells placed"
  if {$placed != $freed} {
    error "widen: the new fill covers $placed database units of width, and the widened drivers left $freed"
  }
}
write_db $::env(ECO_TARGET)
write_verilog [file rootname $::env(ECO_TARGET)].v
