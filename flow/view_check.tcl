set design $::env(DESIGN)
set output $::env(VIEW_CHECK)
set wrapper ${design}_wrapper

# worst slack per port, check and clock
# a set_max_delay from an input also ends at pins that case analysis cuts,
# such as the reset bypass mux in func mode; the view has no pin for such an
# end, so it is counted and left out
proc port_slacks {ports} {
  set slacks {}
  set cut_ends 0
  foreach {port direction} $ports {
    if {$direction eq "input"} {
      set ends [list -from [get_ports $port]]
      set property endpoint_clock
    } else {
      set ends [list -to [get_ports $port]]
      set property startpoint_clock
    }
    foreach {check delay} {setup max hold min} {
      foreach path [find_timing_paths {*}$ends -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        set clock [get_property $path $property]
        if {$clock eq "NULL"} {
          if {$direction eq "input" && ![[get_property $path endpoint] is_top_level_port]} {
            incr cut_ends
            continue
          }
          set clock -
        } else {
          set clock [get_name $clock]
        }
        set slack [get_property $path slack]
        set key [list $port $check $clock]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
      }
    }
  }
  return [list $slacks $cut_ends]
}

# a warning is an error here, because it usually means that a pattern or a
# port matched nothing
proc quiet_or_fail {what command} {
  if {[info commands tee] ne ""} {
    tee -variable messages $command
  } else {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} result]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
      error $result
    }
  }
  if {[regexp -line {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]|^(Warning|Error)\M} $messages]} {
    error "view check: $what gave warnings"
  }
}

# view side, in an OpenSTA session of its own
if {[info exists ::env(VIEW_CHECK_SIDE)] && $::env(VIEW_CHECK_SIDE) eq "view"} {
  # the cells are read too, so that constraints that still name a driving
  # cell load and the table shows its effect
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(VIEW_LIB)
  read_verilog ${output}_wrapper.v
  quiet_or_fail "linking the wrapper" [list link_design $wrapper]
  quiet_or_fail "the wrapper's constraints" [list read_sdc ${output}_wrapper.sdc]

  # ports one to one
  set channel [open ${output}_ports.txt]
  lassign [read $channel] ports signals
  close $channel
  foreach port [dict keys $ports] {
    set pins [get_pins -of_objects [get_nets $port]]
    if {[llength $pins] != 1 || [get_full_name $pins] ne "view/$port"} {
      error "view check: wrapper port $port reaches [llength $pins] pins of the view"
    }
  }
  if {[llength [get_pins view/*]] != [dict size $ports]} {
    error "view check: the view has [llength [get_pins view/*]] pins for [dict size $ports] ports"
  }

  # paths of the view
  set slacks [port_slacks $signals]
  set channel [open ${output}_view.txt w]
  puts $channel $slacks
  close $channel
  exit
}

# block side
source flow/common.tcl

set sdc $::env(BUILD)/6_model.sdc
set spef $::env(BUILD)/views/${design}_slow.spef
foreach name [list $::env(BUILD)/6_final.odb $spef $sdc $::env(VIEW_LIB)] {
  if {![file exists $name]} {
    error "view check: $name is missing"
  }
}
file mkdir [file dirname $output]
file delete ${output}.rpt ${output}_ports.txt ${output}_view.txt ${output}_view.log ${output}_wrapper.v \
  ${output}_wrapper.sdc ${output}_block.sdc

# constraints of both sides
# write_timing_model folds the capture clock's latency into each setup and
# hold arc, where -ignore_clock_latency cannot take it out again, so every
# set_max_delay loses that option on both sides. With it, the view would read
# the clock latency of the reset synchronizers as extra slack on the resets
set commands {}
set command {}
set channel [open $sdc]
foreach line [split [read $channel] "\n"] {
  lappend command $line
  if {[string index $line end] eq "\\"} {
    continue
  }
  lappend commands [join $command "\n"]
  set command {}
}
close $channel
set faults {}
set driving_cells 0
set latency_options 0
set constant {}
set holdless {}
set kept {}
foreach text $commands {
  if {[regexp {^set_driving_cell } $text]} {
    incr driving_cells
  }
  if {[regexp {^set_max_delay -ignore_clock_latency} $text]} {
    regsub { -ignore_clock_latency} $text {} text
    incr latency_options
  }
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $text -> port]} {
    lappend constant $port
  }
  if {[regexp {^set_false_path -hold\s*\\?\s*-from } $text] && ![regexp -- {-to |-through } $text]} {
    foreach {match port} [regexp -all -inline -- {get_ports \{([^\}]+)\}} $text] {
      lappend holdless $port
    }
  }
  lappend kept $text
}
if {$driving_cells} {
  lappend faults "$sdc has $driving_cells set_driving_cell commands, which the views must be written without"
}
set channel [open ${output}_block.sdc w]
puts $channel [join $kept "\n"]
close $channel

# the block
read_db $::env(BUILD)/6_final.odb
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_spef $spef
quiet_or_fail "the model constraints" [list read_sdc ${output}_block.sdc]

# ports, and why one may have no path
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports {}
set signals {}
set pathless {}
foreach port $constant {
  dict set pathless $port constant
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  dict set ports $name $direction
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  dict set signals $name $direction
  set net [$bterm getNet]
  if {$direction eq "input" && ($net eq "NULL" || ![llength [$net getITerms]])} {
    dict set pathless $name unloaded
  }
  if {$direction eq "output" && $net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inputs 0
      foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          incr inputs
        }
      }
      if {$inputs == 0} {
        dict set pathless $name tied
      }
    }
  }
}
set channel [open ${output}_ports.txt w]
puts $channel [list $ports $signals]
close $channel

# paths of the block
lassign [port_slacks $signals] block_slacks block_cut_ends

# wrapper netlist, one net a port
set buses {}
foreach name [lsort -dictionary [dict keys $ports]] {
  set bus $name
  set range {}
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
    set range [list $index $index]
    if {[dict exists $buses $bus]} {
      lassign [dict get $buses $bus] direction high low
      set range [list [expr {max($high, $index)}] [expr {min($low, $index)}]]
    }
  }
  dict set buses $bus [list [dict get $ports $name] {*}$range]
}
set declarations {}
set connections {}
dict for {bus fields} $buses {
  lassign $fields direction high low
  lappend declarations "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$bus;"
  lappend connections "    .$bus\($bus\)"
}
set channel [open ${output}_wrapper.v w]
puts $channel "module $wrapper ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design view (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

# the wrapper's constraints
# the view has no pins inside the block, so an input or output delay taken
# from a reference pin gets that pin's clock arrival in the block instead
set references 0
set translated {}
foreach text $kept {
  if {[regexp {^current_design } $text]} {
    set text "current_design $wrapper"
  } elseif {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
      $text -> command delay options reference target]} {
    if {[regexp -- {-clock_fall|-network_latency_included|-source_latency_included} $options]} {
      error "view check: no translation for $text"
    }
    if {[regexp -all -- {-(min|max)( |$)} $options -> side] != 1} {
      error "view check: neither -min nor -max alone in $text"
    }
    set arrival [get_property [get_pins $reference] arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "view check: no clock arrival at $reference"
    }
    set shift [expr {$command eq "set_input_delay" ? $arrival : -$arrival}]
    set text "$command [format %.6f [expr {$delay + $shift}]] $options $target"
    incr references
  } elseif {[regexp -- {get_pins|get_cells|get_nets|-reference_pin} $text]} {
    error "view check: no translation for $text"
  }
  lappend translated $text
}
set channel [open ${output}_wrapper.sdc w]
puts $channel [join $translated "\n"]
close $channel

# the view
set view_slacks {}
set view_cut_ends -
set view_ran 0
if {[catch {exec env VIEW_CHECK_SIDE=view sta -no_init -no_splash -threads $::env(THREADS) -exit [info script] \
    > ${output}_view.log 2>@1}]} {
  set channel [open ${output}_view.log]
  set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [read $channel]]
  close $channel
  lappend faults "the view's session failed: [join $messages {; }]"
} else {
  set channel [open ${output}_view.txt]
  lassign [read $channel] view_slacks view_cut_ends
  close $channel
  set view_ran 1
}

# comparison
# r19's views differ from the block by at most 0.6 ps, at the outputs' load
# tables, when written without driving cells and by 3 to 23 ps at every input
# with them, so 5 ps fails the latter and leaves room for other output wires
set tolerance 0.005
set keys {}
foreach slacks [list $block_slacks $view_slacks] {
  foreach key [dict keys $slacks] {
    dict lappend keys [lindex $key 0] [lrange $key 1 2]
  }
}
set rows {}
set absent {}
set compared 0
set worst {0.0 - - -}
foreach port [lsort -dictionary [dict keys $signals]] {
  set found {}
  if {[dict exists $keys $port]} {
    set found [lsort -unique [dict get $keys $port]]
  }
  foreach pair $found {
    lassign $pair check clock
    set key [list $port $check $clock]
    set values {}
    foreach slacks [list $block_slacks $view_slacks] {
      if {[dict exists $slacks $key]} {
        lappend values [format %.4f [dict get $slacks $key]]
      } else {
        lappend values none
      }
    }
    lassign $values block view
    if {"none" in $values} {
      if {$view_ran} {
        lappend faults "$port $check $clock: no slack on the [expr {$block eq "none" ? "block" : "view"}] side"
      }
      lappend rows [list $port $check $clock $block $view -]
      continue
    }
    set difference [expr {[dict get $view_slacks $key] - [dict get $block_slacks $key]}]
    if {abs($difference) > $tolerance} {
      lappend faults "$port $check $clock: the view differs by [format %.4f $difference] ns"
    }
    if {abs($difference) >= abs([lindex $worst 0])} {
      set worst [list $difference $port $check $clock]
    }
    lappend rows [list $port $check $clock $block $view [format %.4f $difference]]
    incr compared
  }
  set checks [lsort -unique [lmap pair $found {lindex $pair 0}]]
  if {[dict exists $pathless $port]} {
    if {![llength $found]} {
      lappend absent "$port ([dict get $pathless $port])"
    }
    continue
  }
  foreach check {setup hold} {
    if {$check ni $checks && !($check eq "hold" && $port in $holdless)} {
      lappend faults "$port $check: no path on either side"
      lappend rows [list $port $check - none none -]
    }
  }
}
if {$view_ran && $compared == 0} {
  lappend faults "no slack compared"
}

# report
set channel [open ${output}.rpt w]
puts $channel "view $::env(VIEW_LIB)"
puts $channel "block $::env(BUILD)/6_final.odb with $spef at the slow corner"
puts $channel "constraints $sdc, $latency_options set_max_delay without -ignore_clock_latency;\
  $references port delays moved off their reference pins for the wrapper"
puts $channel "ends cut by case analysis, left out: $block_cut_ends of the block, $view_cut_ends of the view"
puts $channel "tolerance $tolerance ns\n"
puts $channel [format "%-18s %-5s %-8s %10s %10s %10s" port check clock block view difference]
foreach row $rows {
  puts $channel [format "%-18s %-5s %-8s %10s %10s %10s" {*}$row]
}
puts $channel "\nwithout paths on either side: [join $absent {, }]"
puts $channel "without hold checks by set_false_path -hold: [join $holdless {, }]"
lassign $worst difference port check clock
puts $channel "\n[dict size $signals] signal ports, $compared slacks compared, worst difference\
  [format %.4f $difference] ns at $port $check $clock"
if {[llength $faults]} {
  puts $channel "FAIL, [llength $faults] faults\n[join $faults "\n"]"
} else {
  puts $channel "PASS"
}
close $channel

if {[llength $faults]} {
  error "view check: [llength $faults] faults, first [lrange $faults 0 2], see ${output}.rpt"
}
puts "view check: $compared slacks of [dict size $signals] ports within $tolerance ns,\
  worst [format %.4f $difference] ns at $port $check $clock"
