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
write_db $::env(ECO_TARGET)
write_verilog [file rootname $::env(ECO_TARGET)].v
