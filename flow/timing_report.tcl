proc macro_pins {masters pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" &&
          [string match $pattern [$mterm getName]]} {
        lappend pins [get_pins [$inst getName]/[$mterm getName]]
      }
    }
  }
  return $pins
}

proc slack_line {label value} {
  if {$value eq ""} {
    return [format "%-34s %9s" $label "no path"]
  }
  return [format "%-34s %9.3f" $label $value]
}

proc path_slack {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# the worst clock-pin slew of the standard-cell registers (macros aside),
# which sign-off holds to 150 ps at the typical corner; on run r19 the
# slow corner read 1.25 times the typical (0.194 against 0.155 ns)
proc register_clock_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc report_timing_summary {file label} {
  set macros [list $::env(BANK_MACRO) $::env(STACK_MACRO)]
  set sram_inputs [macro_pins $macros *]
  set read_enables [macro_pins [list $::env(BANK_MACRO)] B_REN]
  set lines [list "$label"]
  foreach corner {slow fast} {
    lappend lines [slack_line "setup wns $corner" [worst_slack -max -scene $corner]]
    lappend lines [slack_line "setup tns $corner" [total_negative_slack -max -scene $corner]]
    lappend lines [slack_line "hold wns $corner" [worst_slack -min -scene $corner]]
    lappend lines [slack_line "hold tns $corner" [total_negative_slack -min -scene $corner]]
  }
  lappend lines [format "%-34s %9d" "failing setup endpoints slow" [failing_endpoints]]
  foreach corner {slow fast} {
    set paths [find_timing_paths -to $sram_inputs -path_delay min -scenes $corner]
    lappend lines [slack_line "sram input hold $corner" [path_slack $paths]]
  }
  set paths [find_timing_paths -from [get_ports rast_ready] -to $read_enables -path_delay max -scenes slow]
  lappend lines [slack_line "rast_ready to B_REN setup slow" [path_slack $paths]]
  set paths [find_timing_paths -from [get_ports rast_ready] -path_delay max -scenes slow]
  lappend lines [slack_line "rast_ready setup slow" [path_slack $paths]]
  lappend lines [slack_line "register clock pin slew slow" [register_clock_slew]]
  lappend lines [format "%-34s %9d" "max slew violations" [sta::max_slew_violation_count]]
  lappend lines [format "%-34s %9d" "max capacitance violations" [sta::max_capacitance_violation_count]]
  puts $file [join $lines "\n"]
  puts [join $lines "\n"]

  set paths $::env(BUILD)/reports/[string map {" " _} $label].rpt
  report_checks -from [get_ports rast_ready] -to $read_enables -path_delay max -scenes slow \
    -format full_clock_expanded -fields {slew capacitance fanout} > $paths
  report_checks -from [get_ports rast_ready] -path_delay max -scenes slow -group_path_count 3 \
    -format full_clock_expanded -fields {slew capacitance fanout} >> $paths
  foreach corner {slow fast} {
    report_checks -to $sram_inputs -path_delay min -scenes $corner -format full_clock_expanded >> $paths
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 >> $paths
  report_checks -path_delay min -scenes fast -group_path_count 5 >> $paths
}

# the hold buffers (delay cells and hold* instances) whose output lies on a
# path with less than 0.5 ns of setup slack at the slow corner: a hold fix
# there spends the setup time of every other load of its net
proc report_hold_buffers {file label} {
  set close {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match hold* [$inst getName]] && ![string match sg13g2_dlygate* $master]} {
      continue
    }
    incr count
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set slack [get_property $output slack_max]
    if {$slack ne "INF" && $slack < 0.5} {
      set net [[$inst findITerm X] getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
      lappend close [format "  %-40s %-22s setup slack %7.3f, %d loads" [$inst getName] $master $slack $loads]
    }
  }
  set line [format "%-34s %9d of %d" "hold buffers under 0.5 ns setup" [llength $close] $count]
  puts $file $line
  puts $line
  set out [open $::env(BUILD)/reports/[string map {" " _} $label]_hold_buffers.rpt w]
  puts $out "$label: hold buffers on paths with less than 0.5 ns setup slack (slow corner)"
  puts $out [join $close "\n"]
  close $out
}

# endpoints that miss setup at the slow corner
proc failing_endpoints {} {
  set count 0
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    incr count
  }
  return $count
}
