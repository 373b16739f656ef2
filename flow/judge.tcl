# a routed repair round is kept if its extracted result is no worse than
# the database that it started from: setup misses at the slow corner (worst
# and total), hold misses at each corner, the sum of slew and capacitance
# misses, and the antenna violations. A round that is worse in some class
# is still kept if it leaves fewer of these five classes failing than its
# start: in r28 the round cleared 71 slew pins and 160 antenna nets and
# left one register input 6 ps short of hold at the fast corner, and the
# start that was kept for that failed two classes at sign-off, not one.
# The start's figures are the round's own first lines, read with the
# start's extracted parasitics; the result's are read here with its own.
source flow/common.tcl
source flow/timing_report.tcl

set from $::env(JUDGE_FROM)
set candidate $::env(JUDGE_CANDIDATE)
set to $::env(JUDGE_TO)
set build $::env(BUILD)

proc summary_figures {lines} {
  set names {"setup wns slow" "setup tns slow" "hold wns slow" "hold wns fast"
    "max slew violations" "max capacitance violations" "antenna violations"}
  set figures [dict create]
  foreach line $lines {
    foreach name $names {
      if {[regexp "^$name\\s+(\\S+)\\s*\$" $line -> value]} {
        dict set figures $name $value
      }
    }
  }
  foreach name $names {
    if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
      error "judge: no figure '$name'"
    }
  }
  return $figures
}

# the start's figures: the block of the round's report headed "routed"
set channel [open $build/reports/$candidate.rpt]
set lines {}
set inside 0
foreach line [split [read $channel] "\n"] {
  if {[string match "routed *" $line]} {
    set inside 1
    continue
  }
  if {$inside && [regexp {^(repaired|nets|detailed)} $line]} {
    break
  }
  if {$inside} {
    lappend lines $line
  }
}
close $channel
set before [summary_figures $lines]

read_db $build/$candidate.odb
load_liberty
foreach corner {slow fast} {
  read_spef -corner $corner $build/${candidate}_$corner.spef
}
load_timing
set ::clock_tree_built 1
load_constraints
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
foreach corner {slow fast} {
  read_spef -corner $corner $build/${candidate}_$corner.spef
}
set report [open $build/reports/$to.rpt w]
report_timing_summary $report "$to extracted $::env(PERIOD) ns"
close $report
# the candidate's antennas: the round's last line
set channel [open $build/reports/$candidate.rpt]
set text [read $channel]
close $channel
if {![regexp {detailed route violations \d+, antenna violations (\d+)} $text -> antennas]} {
  error "judge: no antenna count in $build/reports/$candidate.rpt"
}
set report [open $build/reports/$to.rpt a]
puts $report [format "%-36s %8d" "antenna violations" $antennas]
close $report
set channel [open $build/reports/$to.rpt]
set after [summary_figures [split [read $channel] "\n"]]
close $channel

set worse {}
# setup is judged like hold, by its misses: a round that leaves setup met
# may spend slack on it. r20's round with the SRAM inputs' hold delay at
# the pins cleared every hold, slew and capacitance miss and left +0.058 ns
# of setup against the start's +0.091 ns, and a 5 ps tolerance on the
# slack itself had rejected it
foreach {name tolerance} {"setup wns slow" 0.005 "setup tns slow" 0.005} {
  if {[dict get $after $name] < 0 && [dict get $after $name] < [dict get $before $name] - $tolerance} {
    lappend worse "$name [dict get $before $name] to [dict get $after $name]"
  }
}
foreach name {"hold wns slow" "hold wns fast"} {
  if {[dict get $after $name] < 0 && [dict get $after $name] < [dict get $before $name]} {
    lappend worse "$name [dict get $before $name] to [dict get $after $name]"
  }
}
# slew and capacitance misses count together, as one electrical count.
# Counted apart, r20's first round was rejected for one new capacitance
# miss (0.33 pF on a 0.30 pF pin) while it cleared 86 of 95 slew misses
set electrical_before [expr {[dict get $before "max slew violations"] + [dict get $before "max capacitance violations"]}]
set electrical_after [expr {[dict get $after "max slew violations"] + [dict get $after "max capacitance violations"]}]
if {$electrical_after > $electrical_before} {
  lappend worse "slew and capacitance violations $electrical_before to $electrical_after"
}

if {[dict get $after "antenna violations"] > [dict get $before "antenna violations"]} {
  lappend worse "antenna violations [dict get $before {antenna violations}] to [dict get $after {antenna violations}]"
}

# the classes that the sign-off would fail
proc failing_classes {figures} {
  set classes {}
  if {[dict get $figures "setup wns slow"] < 0} {
    lappend classes setup
  }
  foreach corner {slow fast} {
    if {[dict get $figures "hold wns $corner"] < 0} {
      lappend classes "hold $corner"
    }
  }
  if {[dict get $figures "max slew violations"] + [dict get $figures "max capacitance violations"] > 0} {
    lappend classes "slew and capacitance"
  }
  if {[dict get $figures "antenna violations"] > 0} {
    lappend classes antenna
  }
  return $classes
}
set failing_before [failing_classes $before]
set failing_after [failing_classes $after]
proc class_list {classes} {
  return [expr {[llength $classes] ? [join $classes {, }] : "none"}]
}

set report [open $build/reports/$to.rpt a]
if {[llength $worse] == 0} {
  set source $candidate
  puts $report "round kept"
} elseif {[llength $failing_after] < [llength $failing_before]} {
  set source $candidate
  puts $report "round kept, worse in: [join $worse {; }]; failing classes [llength $failing_before] to [llength $failing_after] ([class_list $failing_before] to [class_list $failing_after])"
} else {
  set source $from
  puts $report "round not kept, worse in: [join $worse {; }]; failing classes [llength $failing_before] to [llength $failing_after] ([class_list $failing_before] to [class_list $failing_after])"
}
close $report
file copy -force $build/$source.odb $build/$to.odb
foreach corner {slow fast} {
  file copy -force $build/${source}_$corner.spef $build/${to}_$corner.spef
}
puts "judge: $to is $source"
