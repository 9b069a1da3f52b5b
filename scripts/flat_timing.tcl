# Flat timing of ccm and its partitions

source $::env(FLOW_DIR)/common/kit.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session "$mode $corner"
set start [clock seconds]
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
set report_file $::env(FLAT_DIR)/${mode}_$corner.rpt
file mkdir $::env(FLAT_DIR)
file delete $report_file
puts "flat: $session, [sta::thread_count] threads[expr {$estimate ? ", estimate without parasitics and with ideal clocks" : ""}]"

proc stop {message} {
  puts "flat: $::session FAIL, $message"
  exit 1
}

# Run a command, and stop on any warning or error it prints
# A pattern in allowed lets matching warnings through.
proc checked {what command {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    stop "$what: $result"
  }
  set problems {}
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line] && !($allowed ne "" && [regexp $allowed $line])} {
      lappend problems $line
    }
  }
  if {[llength $problems]} {
    stop "$what: [llength $problems] warnings, the first: [lindex $problems 0]"
  }
  return $result
}

# Check the inputs
set inputs [list $::env(TOP_NETLIST) $::env(GROUP_NETLIST) $::env(TOP_SDC) $::env(GROUP_SDC)]
if {$estimate} {
  foreach netlist [lrange $inputs 0 1] {
    if {[string match *6_final.v $netlist]} {
      stop "$netlist is a final netlist, which is timed with its parasitics only"
    }
  }
} else {
  lappend inputs $::env(TOP_SPEF) $::env(GROUP_SPEF)
}

# Parasitics that replace the partition's in one named copy
# The flat timing cases use this to give a single copy a wrong SPEF.
set copy_spef {}
if {[info exists ::env(COPY_SPEF)] && [string trim $::env(COPY_SPEF)] ne ""} {
  if {$estimate || [llength $::env(COPY_SPEF)] % 2} {
    stop "COPY_SPEF needs pairs of a copy and a SPEF file, and final netlists: $::env(COPY_SPEF)"
  }
  set copy_spef $::env(COPY_SPEF)
  lappend inputs {*}[dict values $copy_spef]
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}
if {$corner ni {slow fast}} {
  stop "unknown corner $corner"
}

# Read the kit's cells at this corner and the SRAM's typical view
suppress_msg 1212
foreach lib [concat [kit_libs [dict get {slow SS fast FF} $corner] $vt_tags] [list $sram_lib]] {
  read_liberty $lib
}

# Link the top with the partition's netlist in every copy
# Taps and fill have no Liberty and stay black boxes. Fill comes in every threshold flavour.
set physical {}
foreach cell [concat $tap_cell $filler_cells] {
  foreach vt $vt_tags {
    lappend physical [regsub {_R$} $cell _$vt]
  }
}
set physical [join [lsort -unique $physical] |]
read_verilog $::env(GROUP_NETLIST)
read_verilog $::env(TOP_NETLIST)
checked link {link_design ccm} "module ($physical) not found"
puts "flat: linked [llength [get_cells -hierarchical *]] instances"
set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ccm_group" *] {get_full_name $cell}]]
if {![llength $copies]} {
  stop "the top has no ccm_group instance"
}
puts "flat: [llength $copies] partition copies: $copies"
foreach copy [dict keys $copy_spef] {
  if {$copy ni $copies} {
    stop "COPY_SPEF names $copy, which is not a partition copy"
  }
  puts "flat: $copy reads [dict get $copy_spef $copy] instead of the partition's SPEF"
}

# Read the top's parasitics, then the partition's into each copy
if {!$estimate} {
  checked "top parasitics" {read_spef $::env(TOP_SPEF)}
  foreach copy $copies {
    set spef [expr {[dict exists $copy_spef $copy] ? [dict get $copy_spef $copy] : $::env(GROUP_SPEF)}]
    checked "parasitics of $copy" {read_spef -path $copy $spef}
  }

  # Stop on a driver without parasitics or with loads outside them, counted by level
  # A top input that drives nothing has no net to extract and is let through, and so is a cell output.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> none partial]} {
    stop "report_parasitic_annotation gave no counts of unannotated drivers"
  }
  set where {}
  set section {}
  set listed 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    incr listed
    if {$section eq "" && [string first / $driver] < 0 && [llength [get_ports -quiet $driver]]} {
      set net [get_nets -quiet $driver]
      if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
        dict incr where "unloaded ports"
        continue
      }
    }

    # A cell output that drives nothing, such as a clock tree's dummy load, has no wire to extract
    if {$section eq "" && [llength [set pin [get_pins -quiet $driver]]]} {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        dict incr where "unloaded outputs"
        continue
      }
    }
    set level [lindex [split $driver /] 0]
    dict incr where [expr {$level in $copies ? $level : "top"}]
  }
  if {$listed != $none + $partial} {
    stop "report_parasitic_annotation listed $listed drivers, not [expr {$none + $partial}]"
  }
  puts "flat: $none drivers without parasitics and $partial with loads outside them[expr {$listed ? ": $where" : ""}]"
  if {[llength [dict remove $where "unloaded ports" "unloaded outputs"]]} {
    stop "drivers without full parasitics ([dict remove $where "unloaded ports" "unloaded outputs"])"
  }
}

# Read the top's constraints
# Port budgets then count from the mean arrival on the built tree, at the top's own registers. The top's
# sign-off reads each partition as a macro, so its mean counts only the top's registers. Here every register
# of the partition copies is a register too, and at FF they arrive later (about 390 to 408 ps against a mean
# of 369 ps for the top's own in top-eco-10), which moved the reference and read the top's output budgets
# 6.5 ps short in hold (flat-8). While the top's SDC is read, the register search leaves the copies out.
set ::clock_tree_built [expr {!$estimate}]
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [::sta::flat_all_registers {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] ni $::copies} {
      lappend kept $object
    }
  }
  return $kept
}
set read [catch {checked constraints {read_sdc $::env(TOP_SDC)}} result]
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
if {$read} {
  stop "constraints: $result"
}

# Name each clock's reference register, which must be the top's own
if {!$estimate} {
  foreach name [array names ::clock_arrival::chosen] {
    lassign [split $name ,] clock pin
    if {[lindex [split $pin /] 0] in $copies} {
      stop "the port budgets of $clock count from $pin, inside a partition copy"
    }
    puts "flat: port budgets of $clock count from $pin"
  }
  if {![array size ::clock_arrival::chosen]} {
    stop "no port budget counts from a register"
  }
}

# Collect the exceptions of the partition's own constraints
# The top's SDC names only top ports, so the crossings inside each copy would be timed as single-cycle
# paths between core_clk and mac_clk_N. The partition's SDC is read into a scratch interpreter that
# records its exceptions, lib-cell derates and inner-pin settings and ignores everything else.
proc partition_exceptions {sdc} {
  set reader [interp create]
  $reader eval {
    set recorded {}
    proc unknown {args} {}
    proc source {args} {}
    proc mean_clock_arrival {args} {return 0}
    foreach kind {ports pins clocks lib_cells} {
      proc get_$kind {args} "list $kind \[lindex \$args end\]"
    }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_timing_derate
        set_case_analysis set_clock_groups set_disable_timing set_data_check} {
      proc $command {args} "lappend ::recorded \[list $command \$args\]"
    }
  }
  set file [open $sdc]
  $reader eval [read $file]
  close $file
  set recorded [$reader eval {set recorded}]
  interp delete $reader
  return $recorded
}

# Find the top clock that reaches a partition pin
proc copy_clock {copy port} {
  set clocks {}
  foreach pin [get_pins -of_objects [get_nets $copy/$port]] {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    stop "$copy/$port is reached by [llength $clocks] clocks ($clocks)"
  }
  return [lindex $clocks 0]
}

# Apply them to every copy
# Exceptions on partition ports are left to the top's own, and derates without objects are the top's.
# The clocks are looked up first, because each exception restarts the clock search.
set exceptions [partition_exceptions $::env(GROUP_SDC)]
set copy_clocks {}
foreach entry $exceptions {
  foreach word [lindex $entry 1] {
    if {[string match {clocks *} $word]} {
      foreach clock [lindex $word 1] {
        foreach copy $copies {
          if {![dict exists $copy_clocks $copy $clock]} {
            dict set copy_clocks $copy $clock [copy_clock $copy $clock]
          }
        }
      }
    }
  }
}
set carried 0
set skipped 0
foreach entry $exceptions {
  lassign $entry command words
  set objects [lsearch -all -inline -regexp $words {^(ports|pins|clocks|lib_cells) }]
  if {[lsearch -glob $objects {ports *}] >= 0 || ![llength $objects]} {
    incr skipped
    continue
  }
  if {$command in {set_case_analysis set_clock_groups set_disable_timing set_data_check}} {
    stop "the partition's $command $words is not carried into the flat run"
  }
  if {$command eq "set_timing_derate"} {
    checked "partition derate" [list $command {*}[lmap word $words {
      expr {[string match {lib_cells *} $word] ? [get_lib_cells [lindex $word 1]] : $word}
    }]]
    incr carried
    continue
  }
  foreach copy $copies {
    set flat {}
    foreach word $words {
      switch -glob -- $word {
        {pins *} {
          set word [get_pins [lmap pattern [lindex $word 1] {string cat $copy / $pattern}]]
        }
        {clocks *} {
          set word [get_clocks [lmap clock [lindex $word 1] {dict get $copy_clocks $copy $clock}]]
        }
      }
      lappend flat $word
    }
    checked "partition exception in $copy" [list $command {*}$flat]
  }
  incr carried
}
puts "flat: $carried of the partition's exceptions and derates applied, $skipped left to the top's"
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# Worst and total negative slack of one path group
# The next path search frees the paths of the last, so the worst slack is read at once.
proc group_slack {group delay} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

# Level of a pin: its partition copy, or the top
proc level_of {pin} {
  set name [lindex [split $pin /] 0]
  return [expr {$name in $::copies ? $name : "top"}]
}

proc path_line {path} {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  return [format "%9.1f  %-8s -> %-8s  %s -> %s" [get_property $path slack] [level_of $from] [level_of $to] $from $to]
}

# The partition views' clock transition budgets at every copy's clock pins
# The views are taken with each clock pin within a budget (flow/common/view_budgets.tcl); a pin outside it
# leaves the top's sign-off on a model of other transitions. The flat netlist has no vertex at the copy's
# pin, so the load nearest to it stands in: the lowest slew among the pin net's loads inside the copy. A
# clock's far loads inside the partition see more (core_clk's second tree root about 55 ps at SS on
# release 1.0), which the views take from the partition's own wires.
# FLAT_BUDGETS names other budgets, for the check's bad input (tests/cases/flat_timing).
source [expr {[info exists ::env(FLAT_BUDGETS)] ? $::env(FLAT_BUDGETS) : "$::env(FLOW_DIR)/common/view_budgets.tcl"}]
set budget_misses {}
set budget_rows {}
if {!$estimate} {
  set budget_corner [dict get {slow SS fast FF} $corner]
  foreach clock {core_clk mac_clk} {
    lassign [dict get $clock_budgets $clock $budget_corner] low high
    set lowest {}
    set highest {}
    foreach copy $copies {
      set loads [get_pins -quiet -of_objects [get_nets $copy/$clock] -filter "direction == input"]
      set loads [lsearch -all -inline -glob [lmap pin $loads {get_full_name $pin}] $copy/*/*]
      if {![llength $loads]} {
        stop "$copy/$clock reaches no cell inside the copy"
      }
      set fast {}
      set slow {}
      foreach pin $loads {
        set pin_fast [get_property [get_pins $pin] slew_min]
        set pin_slow [get_property [get_pins $pin] slew_max]
        if {$slow eq "" || $pin_slow < $slow} {
          set slow $pin_slow
          set fast $pin_fast
        }
      }
      if {$lowest eq "" || $fast < $lowest} { set lowest $fast }
      if {$highest eq "" || $slow > $highest} { set highest $slow }
      if {$fast < $low || $slow > $high} {
        lappend budget_misses [format "%s/%s %.1f to %.1f ps" $copy $clock $fast $slow]
      }
    }
    lappend budget_rows [format "%-8s %6.1f %6.1f   budget %d to %d ps" $clock $lowest $highest $low $high]
    puts [format "flat: %s pins of the copies at %.1f to %.1f ps, budget %d to %d ps" $clock $lowest $highest \
      $low $high]
  }
}

# Judge setup at the slow corner and hold at both
set checks [expr {$corner eq "slow" ? {setup max hold min} : {hold min}}]
set rows {}
set lines {}
set failed [llength $budget_misses]
foreach miss $budget_misses {
  puts "flat: clock pin outside the views' budget: $miss"
}
set empty {}
set summary {}
set totals {}
set across {}
set words {}
set clocks [lmap clock [all_clocks] {get_name $clock}]
set boundary [get_pins [lmap copy $copies {string cat $copy /*}]]
foreach {check delay} $checks {
  set groups [lsearch -all -inline -not [sta::path_group_names] unconstrained]
  foreach group $groups {
    set slack [group_slack $group $delay]
    if {![llength $slack]} {
      if {$group in $clocks} {
        lappend empty "$check/$group"
      }
      continue
    }
    lassign $slack worst total failing
    puts [format "flat: %s %s done, %d s" $check $group [expr {[clock seconds] - $start}]]
    lappend rows [format "%-6s %-14s %10.1f %12.1f %9d" $check $group $worst $total $failing]
    if {$worst < 0} {
      incr failed
    }
    dict set summary $check [expr {[dict exists $summary $check] ? min([dict get $summary $check], $worst) : $worst}]
    dict set totals $check [expr {[dict exists $totals $check] ? [dict get $totals $check] + $total : $total}]
  }

  # Paths across the partition boundary
  puts [format "flat: %s across the boundary, %d s" $check [expr {[clock seconds] - $start}]]
  set crossing [find_timing_paths -through $boundary -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $crossing]} {
    dict set across $check [get_property [lindex $crossing 0] slack]
  }
  lappend lines "" "Worst $check paths across the partition boundary ($session)" \
    [format "%9s  %-8s    %-8s  %s" slack from to path]
  foreach path $crossing {
    lappend lines [path_line $path]
  }

  # Worst path that starts and ends inside each copy
  puts [format "flat: %s inside each copy, %d s" $check [expr {[clock seconds] - $start}]]
  lappend lines "" "Worst $check path inside each copy ($session)"
  foreach copy $copies {
    set cells [get_cells $copy/*]
    set paths [find_timing_paths -from $cells -to $cells -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      lappend lines [path_line [lindex $paths 0]]
    }
  }
}

# Write the report
set file [open $report_file w]
puts $file "Flat timing of ccm, $session[expr {$estimate ? ", estimate without parasitics and with ideal clocks" : ""}]"
puts $file "Netlists $::env(TOP_NETLIST) and $::env(GROUP_NETLIST) in [llength $copies] copies"
if {!$estimate} {
  puts $file "Parasitics $::env(TOP_SPEF) and $::env(GROUP_SPEF) in every copy"
  dict for {copy spef} $copy_spef {
    puts $file "Parasitics of $copy replaced by $spef"
  }
}
puts $file "Constraints $::env(TOP_SDC), with the exceptions of $::env(GROUP_SDC) in every copy\n"
puts $file [format "%-6s %-14s %10s %12s %9s" check group wns_ps tns_ps failing]
puts $file [join $rows \n]
if {[llength $budget_rows]} {
  puts $file "\nClock pins of the copies against the views' transition budgets (ps)"
  puts $file [join $budget_rows \n]
  foreach miss $budget_misses {
    puts $file "outside the budget: $miss"
  }
}
puts $file [join $lines \n]
close $file
foreach {check delay} $checks {
  set fields [expr {$delay eq "max" ? {-fields {capacitance slew fanout}} : {}}]
  set file [open $report_file a]
  puts $file "\nWorst $check paths of each group, in full"
  close $file
  report_checks -path_delay $delay -group_path_count 2 -format full_clock_expanded {*}$fields -digits 1 >> $report_file
  set file [open $report_file a]
  puts $file "\nWorst $check paths across the partition boundary, in full"
  close $file
  report_checks -through $boundary -path_delay $delay -group_path_count 2 -format full_clock_expanded {*}$fields \
    -digits 1 >> $report_file
}
foreach row $rows {
  puts "flat: $row"
}

# Changes of scan_en itself, in the shift sessions
# Shift holds scan_en at 1 and func at 0 by case analysis, so neither times its changes. The tester changes
# it between shift and capture half a shift period after a clock edge at the ports (plan, section Clocks and
# modes), and it must reach each scan flop's and clock gate's SE pin one setup before the next edge of that
# pin's clock, and only after the hold of the edge before. Every SE pin of the chip must be reached.
if {$mode eq "shift"} {
  set scan_en_delay [expr {[info exists ::env(SCAN_EN_DELAY)] ? $::env(SCAN_EN_DELAY) : 5000}]
  set scan_en [get_ports scan_en]
  if {![llength $scan_en]} {
    stop "the top has no scan_en port"
  }
  checked "scan_en timing" {
    unset_case_analysis $scan_en
    set_input_delay $scan_en_delay -clock core_clk $scan_en
  }
  set se_pins [get_pins -hierarchical -filter "direction == input" */SE]
  if {![llength $se_pins]} {
    stop "no SE pin in the netlists"
  }
  set file [open $report_file a]
  puts $file "\nscan_en changed ${scan_en_delay} ps after a core_clk edge at the port ($session)"
  foreach {check delay} $checks {
    set paths [find_timing_paths -from $scan_en -path_delay $delay -group_path_count [expr {[llength $se_pins] + 1000}] \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      close $file
      stop "no $check path from scan_en"
    }
    set reached {}
    foreach path $paths {
      dict set reached [get_full_name [get_property $path endpoint]] 1
    }
    set missed 0
    set first {}
    foreach pin $se_pins {
      if {![dict exists $reached [get_full_name $pin]]} {
        incr missed
        if {$first eq ""} {
          set first [get_full_name $pin]
        }
      }
    }
    set worst [get_property [lindex $paths 0] slack]
    set line [format "scan_en %s WNS %.1f ps at %s, %d endpoints, %d of %d SE pins not reached%s" $check $worst \
      [get_full_name [get_property [lindex $paths 0] endpoint]] [llength $paths] $missed [llength $se_pins] \
      [expr {$missed ? " (the first $first)" : ""}]]
    puts $file $line
    puts "flat: $line"
    lappend words [format "scan_en %s %.1f" $check $worst]
    if {$worst < 0 || $missed} {
      incr failed
    }
  }
  close $file
  foreach {check delay} $checks {
    set file [open $report_file a]
    puts $file "\nWorst $check path from scan_en, in full"
    close $file
    report_checks -from $scan_en -path_delay $delay -format full_clock_expanded -fields {capacitance slew fanout} \
      -digits 1 >> $report_file
  }
}

# Stop on a clock without paths, and on a report without them
if {[llength $empty]} {
  stop "no timed paths for [join $empty {, }]"
}
set file [open $report_file]
set text [read $file]
close $file
foreach {check delay} $checks {
  if {![dict exists $summary $check] || ![regexp "Path Type: $delay" $text]} {
    stop "$report_file has no $check paths"
  }
}
foreach {check delay} $checks {
  lappend words [format "%s WNS %.1f TNS %.1f" $check [dict get $summary $check] [dict get $totals $check]]
  if {[dict exists $across $check]} {
    lappend words [format "boundary %s %.1f" $check [dict get $across $check]]
  }
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "flat: $session $verdict [join $words {, }] ps[expr {$estimate ? " (estimate)" : ""}]"
exit [expr {$failed ? 1 : 0}]
