source flow/common.tcl
source flow/timing_report.tcl
source flow/macro_hold.tcl
source flow/capture_flops.tcl
source flow/routes.tcl

set round $::env(ECO_ROUND)
set eco $::env(ECO_BUILD)
read_db $::env(ECO_FROM)
load_liberty
# parasitics ahead of the constraints, whose port budgets take the mean
# clock arrival as they are read
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_FROM_SPEF_[string toupper $corner])
}
load_timing
set ::clock_tree_built 1
load_constraints
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_FROM_SPEF_[string toupper $corner])
}

set summary [open $eco/reports/eco_$round.rpt w]
report_timing_summary $summary "eco $round start $::env(PERIOD) ns"

# instances of the base revision, written by the first round
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set base_file $eco/base_instances.txt
if {$round == 1} {
  set channel [open $base_file w]
  puts $channel [instance_state]
  close $channel
}
set channel [open $base_file]
set base [read $channel]
close $channel

# added, moved and resized against the base revision; a removed buffer
# counts as moved
proc eco_changes {base} {
  set now [instance_state]
  set added 0
  set moved 0
  set resized 0
  dict for {name value} $now {
    if {![dict exists $base $name]} {
      incr added
      continue
    }
    set old [dict get $base $name]
    if {[lrange $old 1 end] ne [lrange $value 1 end]} {
      incr moved
    }
    if {[lindex $old 0] ne [lindex $value 0]} {
      incr resized
    }
  }
  dict for {name value} $base {
    if {![dict exists $now $name]} {
      incr moved
    }
  }
  return [list $added $moved $resized]
}
set base_count [dict size $base]
set budget [expr {int(floor($base_count * $::env(ECO_CHANGE_PERCENT) / 100.0))}]
lassign [eco_changes $base] added moved resized
puts $summary [format "base %d instances, change budget %d (%.1f%%), used before the round %d added %d moved" \
  $base_count $budget $::env(ECO_CHANGE_PERCENT) $added $moved]

# the state that the rerouting is judged against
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

# fillers by master and place, so that those placed again where they were
# get their names back and count as unchanged
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [list [[$inst getMaster] getName] {*}[$inst getLocation]] [$inst getName]
  }
}
set filler_prefix ECO${round}_FILLER_

remove_fillers
set before [net_state]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# sizing and pin swaps only; no flop is added or removed, and the clock
# tree stays as it is. Setup repair with buffering stops on this routed
# database inside the incremental global route (RSZ-0074, failed to build a
# tree from global routes; seen on r16's final database), so buffers are
# left out of the rounds
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_timing_summary $summary "eco $round sized $::env(PERIOD) ns"
# registers that capture a macro output straight and still miss get the
# kit's scan flop with the shortest setup time (flow/capture_flops.tcl)
swap_capture_flops $::env(ECO_SETUP_MARGIN)
report_timing_summary $summary "eco $round capture flops $::env(PERIOD) ns"
# hold at the SRAM inputs first, with delay cells beside each pin
# (flow/macro_hold.tcl), so that no hold delay drives a wire round a macro
repair_macro_hold $::env(ECO_HOLD_MARGIN) $::env(MACRO_HOLD_SETUP_MARGIN) {}
# the rest with plain buffers that keep REPAIR_HOLD_SETUP_MARGIN of setup,
# as in the routed rounds
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(REPAIR_HOLD_SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set_dont_use $::env(DONT_USE)

# only new and resized cells are legalized; the rest keep their places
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
check_placement -verbose

# nets whose pins changed or moved lose their wires and are routed again;
# a net whose new route is much longer than its last is given back the
# last route's guides (flow/routes.tcl)
set after [net_state]
set rerouted 0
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
puts $summary "eco $round: $rerouted nets routed again"
puts $summary "eco $round: [llength $kept] nets kept on their last route"

set_thread_count $::env(REPAIR_ROUTE_THREADS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)
filler_placement -prefix $filler_prefix $::env(FILL_CELLS)
check_placement -verbose
global_connect
set route_options [list -output_drc $eco/reports/eco_${round}_drc.rpt -verbose 1 \
  -droute_end_iter $::env(REPAIR_ROUTE_END_ITERATION)]
# a round that changed no net routes nothing: its database is its start's
# with the fillers put back
set violations 0
set passes $::env(ANTENNA_ROUTE_ROUNDS)
if {$rerouted > 0} {
  tee -variable messages [list detailed_route {*}$route_options]
  set violations [route_violations $messages]
} else {
  set passes 0
}

# antennas left by the new wires
for {set pass 1} {$pass <= $passes} {incr pass} {
  if {[check_antennas -report_file $eco/reports/eco_${round}_antenna_$pass.rpt] == 0} {
    break
  }
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -allow_congestion
  filler_placement -prefix $filler_prefix $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  tee -variable messages [list detailed_route {*}$route_options]
  set violations [route_violations $messages]
}
set antennas [check_antennas -report_file $eco/reports/eco_${round}_antenna.rpt]

set renamed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" || ![string match $filler_prefix* [$inst getName]]} {
    continue
  }
  set key [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $fillers $key]} {
    $inst rename [dict get $fillers $key]
    incr renamed
  }
}
puts "eco $round: $renamed fillers back in their places under their names"

set_thread_count $::env(THREADS)
global_connect
check_supply_pins

lassign [eco_changes $base] added moved resized
puts $summary [format "eco %d against the base: %d added, %d moved, %d resized; %d of a budget of %d" \
  $round $added $moved $resized [expr {$added + $moved}] $budget]
puts "eco $round: $added added, $moved moved, $resized resized against the base"
if {$added + $moved > $budget} {
  close $summary
  error "eco $round: $added added and $moved moved, over the budget of $budget"
}

write_db $::env(ECO_TO)
puts $summary "detailed route violations $violations, antenna violations $antennas"
close $summary
