# Routing violations as the detailed router reports them

# {count signal-nets {layer x0 y0 x1 y1 ...}}: the violations in the report, the signal nets in them, and the
# gaps that lie between a signal net and a supply net
proc read_violations {report block} {
  if {![file exists $report]} {
    return {0 {} {}}
  }
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type:} $text]
  set signals {}
  set gaps {}
  set pattern {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  set parsed 0
  foreach {all srcs x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
    incr parsed
    set supply 0
    set found {}
    foreach name [regexp -all -inline {net:[^\s]+} $srcs] {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] in {POWER GROUND}} {
        set supply 1
      } else {
        lappend found $net
      }
    }
    lappend signals {*}$found
    if {$supply && [llength $found]} {
      lappend gaps [list $layer $x0 $y0 $x1 $y1]
    }
  }
  if {$parsed != $count} {
    error "route: read $parsed of the $count violations in $report"
  }
  return [list $count [lsort -unique $signals] $gaps]
}
