# The early ratio of a timing model's clocked outputs
# write_timing_model gives each register-to-output arc one value, the latest arrival, and a hold check at the
# next level reads that value too. Each view session writes beside its model the earliest arrival over the
# latest, worst over every clocked output and edge, so that the next level can derate the model's delay arcs
# early by it. Shared by flow/ccm_group/views.tcl and flow/ccm/views.tcl.

# Each output pin of a written model that has an arc from a clock, with that clock
# lines: the model's lines; clocks: the clock pin names, which are passed over themselves
proc clocked_outputs {lines clocks} {
  set outputs {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {related_pin : "(\w+)"} $line -> clock] && $pin ni $clocks
        && [get_property [get_ports $pin] direction] eq "output" && ![dict exists $outputs $pin]} {
      dict set outputs $pin $clock
    }
  }
  if {![dict size $outputs]} {
    error "views: no clocked output in the model"
  }
  return $outputs
}

# Arrival at each output, rising and falling, on the earliest (min) or latest (max) path
proc output_arrivals {outputs delay} {
  set arrivals {}
  foreach edge {rise fall} {
    set paths [find_timing_paths -${edge}_to [get_ports [dict keys $outputs]] -path_delay $delay \
      -endpoint_path_count 1 -group_path_count [expr {2 * [dict size $outputs]}]]
    foreach path $paths {
      set points [get_property $path points]
      set last [lindex $points end]
      dict set arrivals [get_full_name [get_property $last pin]] $edge [get_property $last arrival]
    }
  }
  return $arrivals
}

# Smallest ratio of earliest to latest arrival, with the output, edge and arrivals where it is met
# An output or edge without an arrival, or with a latest arrival that is not positive, stops the session.
proc early_ratio {outputs earliest latest} {
  set ratio 1.0
  set worst_output {}
  dict for {port clock} $outputs {
    foreach edge {rise fall} {
      if {![dict exists $earliest $port $edge] || ![dict exists $latest $port $edge]} {
        error "views: no $edge arrival at $port"
      }
      set early [dict get $earliest $port $edge]
      set late [dict get $latest $port $edge]
      if {$late <= 0} {
        error "views: $edge arrival of $late ps at $port"
      }
      if {$early / $late < $ratio} {
        set ratio [expr {$early / $late}]
        set worst_output [list $port $edge $early $late]
      }
    }
  }
  if {![llength $worst_output]} {
    error "views: no output arrives earlier than its latest arrival, so the ratio is unmeasured"
  }
  return [list $ratio $worst_output]
}

# Write the ratio file and print it
# file: the file to write; header: its comment line; the rest as early_ratio returns them
proc write_early {file header corner ratio worst_output output_count} {
  set channel [open $file w]
  puts $channel "# $header"
  puts $channel "corner $corner"
  puts $channel [format "early_ratio %.4f" $ratio]
  puts $channel [format "worst %s %s %.1f %.1f" {*}$worst_output]
  puts $channel "outputs $output_count"
  close $channel
  puts [format "views: early ratio %.4f over %d outputs, worst %s %s (%.1f ps earliest, %.1f ps latest)" \
    $ratio $output_count {*}$worst_output]
}

# Read the early ratio from a file that write_early wrote, for the corner given
proc read_early {file corner} {
  if {![file exists $file]} {
    error "views: $file is missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^corner $corner\$" $text]} {
    error "views: $file is not for corner $corner"
  }
  if {![regexp -line {^early_ratio ([0-9.]+)$} $text -> ratio] || $ratio <= 0 || $ratio > 1} {
    error "views: no early ratio between 0 and 1 in $file"
  }
  return $ratio
}
