# Compare the top's wire estimate with extraction, for several scalings of the kit's layer values
# On one global-route database and the SPEF extracted from its routed copy, the setup slack of the worst
# endpoints is read once from the SPEF and once from the global-route estimate with each pair of
# resistance and capacitance factors in RC_SETTINGS. The report gives, for endpoints within 60 and 150 ps
# of failing on the extracted wires, the mean and spread of the extracted slack less the estimated one:
# a negative mean says the estimate is kind.

source $::env(FLOW_DIR)/ccm/setup.tcl
read_top
read_db $::env(RC_SOURCE)
set ::clock_tree_built 1
setup_top
set_propagated_clock [all_clocks]

# The worst endpoints under the flow's own estimate, registers and partition pins only
estimate_parasitics -global_routing
set ends {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1] {
  set name [get_full_name [$path_end pin]]
  if {[string first / $name] > 0} {
    lappend ends $name
  }
}
if {![llength $ends]} {
  error "rc: no endpoints found"
}

set settings $::env(RC_SETTINGS)
set estimates {}
foreach setting $settings {
  correlate_wire_rc {*}$setting
  estimate_parasitics -global_routing
  lappend estimates [lmap name $ends {get_property [get_pins $name] slack_max}]
}

# The extracted wires, read as the ECO stage reads them
rename_nets_apart_from_cells
read_spef -corner slow $::env(RC_SPEF)
read_spef -corner fast $::env(RC_SPEF)
set extracted [lmap name $ends {get_property [get_pins $name] slack_max}]

set report [open $::env(BUILD_DIR)/reports/rc_correlation.rpt w]
foreach limit {60 150} {
  set chosen {}
  set index 0
  foreach slack $extracted {
    if {$slack < $limit} {
      lappend chosen $index
    }
    incr index
  }
  foreach setting $settings estimate $estimates {
    set gaps [lsort -real [lmap index $chosen {expr {[lindex $extracted $index] - [lindex $estimate $index]}}]]
    set count [llength $gaps]
    if {!$count} {
      error "rc: no endpoint within $limit ps on the extracted wires"
    }
    set line [format "rc: within %3d ps, %4d endpoints, resistance x%s capacitance x%s: extracted less estimated %6.1f ps mean, %6.1f to %6.1f (10%% to 90%%)" \
      $limit $count {*}$setting [expr {[tcl::mathop::+ {*}$gaps] / $count}] \
      [lindex $gaps [expr {$count / 10}]] [lindex $gaps [expr {9 * $count / 10}]]]
    puts $line
    puts $report $line
  }
}
close $report
