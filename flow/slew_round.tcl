source flow/common.tcl
source flow/timing_report.tcl
source flow/antennas.tcl
source flow/routes.tcl

set from $::env(REPAIR_FROM)
set to $::env(REPAIR_TO)
read_db $::env(BUILD)/$from.odb
load_liberty
# parasitics ahead of the constraints, whose port budgets take the mean
# clock arrival as they are read
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/${from}_$corner.spef
}
load_timing
set ::clock_tree_built 1
load_constraints
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/${from}_$corner.spef
}

set summary [open $::env(BUILD)/reports/$to.rpt w]
report_timing_summary $summary "routed $::env(PERIOD) ns"
puts $summary [format "%-36s %8d" "antenna violations" \
  [check_antennas -report_file $::env(BUILD)/reports/${to}_start_antenna.rpt]]

proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# the next stronger cell of the same family, or nothing
proc stronger_cell {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> family drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet ${family}_*] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && [regexp "^${family}_(\\d+)\$" $name -> other] && $other > $drive && ($best eq "" || $other < [lindex $best 0])} {
      set best [list $other $name]
    }
  }
  return [lindex $best 1]
}

# the driver pins over their capacitance limit at a corner, read as the
# slew violators are (flow/routes.tcl)
proc capacitance_violators {corner} {
  tee -variable report -quiet [list report_check_types -max_capacitance -violators -scenes $corner]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "slew round: unread line in report_check_types: $line"
    }
  }
  if {[sta::max_capacitance_violation_count] > 0 && [llength $pins] == 0} {
    error "slew round: [sta::max_capacitance_violation_count] capacitance violations counted, none read at $corner"
  }
  return [lsort -unique $pins]
}

# only the nets that the routed round left over their slew limit change
# here. The round repairs every class and routes its changed nets again
# among the routed wires, so a second round moves slew misses to the nets
# that it reroutes (r29b: 6 pins cleared, 9 new); this stage adds a
# repeater on a long route, or a stronger driver on a short one, and
# routes again only the nets of those cells
set violators [slew_violators slow]
set overloaded [lsort -unique [concat [capacitance_violators slow] [capacitance_violators fast]]]
puts $summary [format "%-36s %8d" "slew pins at the start" [llength $violators]]
puts $summary [format "%-36s %8d" "capacitance pins at the start" [llength $overloaded]]
set repeaters 0
set resized 0
set rerouted 0
set violations 0
if {[llength $violators] + [llength $overloaded] == 0} {
  report_timing_summary $summary "repaired $::env(PERIOD) ns"
  puts $summary "nets routed again 0"
  write_stage $to
  puts $summary "detailed route violations 0, antenna violations [check_antennas]"
  close $summary
  exit
}

remove_fillers
set before [net_state]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion

set repeaters [repair_long_routes]

# drivers of the violators left, on routes under ROUTE_REPEATER_LENGTH, and
# of the nets over their capacitance limit
set drivers {}
foreach name [concat [slew_violators slow] $overloaded] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name $driver] $driver
  }
}
set buffered 0
dict for {name driver} $drivers {
  set inst [get_cells -of_objects $driver]
  set master [get_name [get_lib_cells -of_objects $inst]]
  set cell [stronger_cell $master]
  if {$cell ne ""} {
    replace_cell $inst $cell
    incr resized
    puts "slew round: [get_full_name $inst] from $master to $cell"
    continue
  }
  # a macro output gets a repeater at its pin that drives every load, since
  # the macro cannot be sized
  set iterm [sta::sta_to_db_pin $driver]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    puts "slew round: [get_full_name $inst] ($master) has no stronger cell, left"
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  lassign [iterm_centre $iterm] x y
  set box [[$iterm getInst] getBBox]
  set halo [dbu $::env(MACRO_HALO)]
  if {$y <= [$box yMin] + $halo} {
    set y [expr {[$box yMin] - $halo}]
  } elseif {$y >= [$box yMax] - $halo} {
    set y [expr {[$box yMax] + $halo}]
  }
  incr buffered
  insert_buffer -buffer_cell $::env(ROUTE_REPEATER) -load_pins $loads \
    -location [list [micron $x] [micron $y]] -buffer_name pin_repeater_$buffered \
    -net_name pin_repeater_net_$buffered
  puts "slew round: $name, [llength $loads] loads, repeater at ([format %.1f [micron $x]], [format %.1f [micron $y]])"
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_timing_summary $summary "repaired $::env(PERIOD) ns"

set after [net_state]
set old_guides [dict create]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    dict set old_guides $name [net_guides $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion
set kept [keep_short_routes $old_guides]
puts $summary "nets routed again $rerouted"
puts $summary "route repeaters $repeaters"
puts $summary "drivers resized $resized"
puts $summary "macro pins given a repeater $buffered"
puts $summary "nets kept on their last route [llength $kept]"
puts "slew round: $rerouted nets routed again, $repeaters route repeaters, $resized drivers resized, $buffered macro pin repeaters"

set_thread_count $::env(REPAIR_ROUTE_THREADS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
set route_options [list -output_drc $::env(BUILD)/reports/${to}_drc.rpt -verbose 1 \
  -droute_end_iter $::env(REPAIR_ROUTE_END_ITERATION)]
tee -variable messages [list detailed_route {*}$route_options]
set violations [route_violations $messages]

set violations [repair_routed_antennas $to $route_options $violations]
set antennas [check_antennas -report_file $::env(BUILD)/reports/${to}_antenna.rpt]
set_thread_count $::env(THREADS)
global_connect

write_stage $to
puts $summary "detailed route violations $violations, antenna violations $antennas"
close $summary
