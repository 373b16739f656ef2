set_thread_count $::env(THREADS)

proc load_liberty {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# a warning while reading the constraints is an error here, because it
# usually means that a pattern matched nothing
proc load_constraints {} {
  tee -variable messages [list read_sdc $::env(SDC_FILE)]
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
    error "constraints: $::env(SDC_FILE) gave warnings"
  }
}

proc load_timing {} {
  load_constraints
  source $::env(RC_TCL)
  scale_wire_capacitance
  set_dont_use $::env(DONT_USE)
}

# the platform's wire estimates are set again for each corner, with their
# capacitance scaled to the extraction: on run r15's routed database the
# nominal extraction read 1.2 times the placement estimate's wire
# capacitance (WIRE_CAP_CORRELATION) over 624 sampled nets, and the slow
# and fast extractions scale that by RC_SCALE_SLOW and RC_SCALE_FAST.
# Resistance keeps the platform's values, since it was not compared
proc scale_wire_capacitance {} {
  set ch [open $::env(RC_TCL)]
  set lines [split [read $ch] "\n"]
  close $ch
  set settings 0
  foreach {corner corner_scale} [list slow $::env(RC_SCALE_SLOW) fast $::env(RC_SCALE_FAST)] {
    set scale [expr {$::env(WIRE_CAP_CORRELATION) * $corner_scale}]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
        continue
      }
      set index [lsearch -exact $arguments -capacitance]
      if {$index < 0} {
        continue
      }
      set value [lindex $arguments [expr {$index + 1}]]
      lset arguments [expr {$index + 1}] [expr {$value * $scale}]
      $command -corner $corner {*}$arguments
      incr settings
    }
  }
  if {$settings == 0} {
    error "no wire capacitance found in $::env(RC_TCL)"
  }
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {micron} {
  return [expr {round($micron * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc write_stage {name} {
  write_db $::env(BUILD)/$name.odb
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set site [[lindex [$block getRows] 0] getSite]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth]} {
      lappend faults "$name is off the site grid"
    }
    if {([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend faults "$name is off the row grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
          lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {[llength $open]} {
    error "supply: [llength $open] supply pins unconnected, first [lrange $open 0 4]"
  }
  puts "supply: every supply pin connected"
}

# check_setup in full, except that an input without an input delay passes
# when set_max_delay bounds its paths, as the asynchronous resets have
proc check_timing_setup {} {
  tee -variable messages -quiet {check_setup -verbose}
  set faults {}
  set section ""
  foreach line [split $messages "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay} $line]} {
      set section input
      continue
    }
    if {$section eq "input" && [regexp {^\s+(\S+)$} $line -> port]} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay max]
      if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF"} {
        lappend faults "$port has neither an input delay nor a bounded path"
      } else {
        puts "check_setup: $port is bounded by set_max_delay"
      }
      continue
    }
    set section other
    lappend faults [string trim $line]
  }
  if {[llength $faults]} {
    puts [join $faults "\n"]
    error "check_setup: [llength $faults] findings"
  }
  puts "check_setup: clean"
}

proc route_violations {messages} {
  set violations ""
  foreach line [split $messages "\n"] {
    regexp {Number of violations = (\d+)} $line -> violations
  }
  if {$violations eq ""} {
    error "detailed route: no violation count in its log"
  }
  return $violations
}
