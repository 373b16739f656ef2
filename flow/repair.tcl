source flow/common.tcl
source flow/timing_report.tcl
source flow/macro_hold.tcl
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

# parasitics of the routed wires, with no estimate set: an estimate made
# ahead of them stops the repairs (EST-0104)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/${from}_$corner.spef
}

set summary [open $::env(BUILD)/reports/$to.rpt w]
report_timing_summary $summary "routed $::env(PERIOD) ns"
# the start's antennas, for the judge (flow/judge.tcl)
puts $summary [format "%-36s %8d" "antenna violations" \
  [check_antennas -report_file $::env(BUILD)/reports/${to}_start_antenna.rpt]]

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

remove_fillers
set before [net_state]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# the nets of the violations that the last detailed route left lose their
# wires, so that the router lays them again from their guides rather than
# repairing the same wires (r19: one Metal2 short against the clock root
# net stayed through ten rounds)
set left_nets {}
foreach report [list $::env(BUILD)/reports/${from}_drc.rpt $::env(BUILD)/reports/${from}_candidate_drc.rpt] {
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.*)$} $source -> name]} {
            lappend left_nets [string map {\\ {}} $name]
          }
        }
      }
    }
    close $channel
    break
  }
}
set left_nets [lsort -unique $left_nets]
foreach name $left_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    foreach candidate [$block getNets] {
      if {[string map {\\ {}} [$candidate getName]] eq $name} {
        set net $candidate
        break
      }
    }
  }
  if {$net eq "NULL"} {
    error "repair: no net $name of the last route's violations"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: [llength $left_nets] nets of the last route's violations routed again"

# slew, capacitance, setup and hold with the extracted wires, with margins
# for the nets that the round changes (REPAIR_*_MARGIN); new and resized
# cells are legalized among the routed ones. The round sizes first: it
# adds no repeaters on long wires (REPAIR_MAX_WIRE_LENGTH), and setup
# repair only sizes cells, since buffers that a round adds are judged by
# wire-load estimates until they are routed (EST-0027; in run r16 the
# first round's repeaters took the slow corner from -1.437 to -3.857 ns).
# Slew and capacitance misses may still get buffers
# Their repeaters are placed and sized by straight-line estimates of the
# nets that they make, so the weakest buffers are kept out of this step
# (REPAIR_DESIGN_DONT_USE): in r20's rounds an sg13g2_buf_1 (wire32608)
# drove 520 um of routed wire, 1.59 ns and 0.34 pF once extracted, and
# setup fell from +0.091 to -0.277 ns; others drove the stack's inputs
# round u_stack.u_lo (up to 1.25 ns of slew)
global_route -start_incremental -allow_congestion
set_dont_use [get_lib_cells $::env(REPAIR_DESIGN_DONT_USE)]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
  -max_wire_length $::env(REPAIR_MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_dont_use [get_lib_cells $::env(REPAIR_DESIGN_DONT_USE)]
set_dont_use $::env(DONT_USE)
# hold repair keeps REPAIR_HOLD_SETUP_MARGIN of setup slack and uses plain
# buffers. In r20's first round a delay cell on the branch from rast_ready
# to a bank's B_REN, estimated to leave +0.003 ns of setup, read -0.409 ns
# once routed and extracted, and the round was not kept
# the SRAM inputs first, with delay cells beside each pin
# (flow/macro_hold.tcl), so that no hold delay drives a wire round a macro
repair_macro_hold $::env(HOLD_MARGIN) $::env(REPAIR_HOLD_SETUP_MARGIN) {}
# nets whose pins span more than REPAIR_HOLD_MAX_SPAN are held (dont touch)
# while hold is repaired, so that no hold buffer takes over the far part of
# a long routed wire that it is judged without (EST-0027). In r27's round
# hold repair put hold31737, an sg13g2_buf_1, on the 0.245 pF net of
# place14561 on the way from rast_ready to u_bank2.u_hi/B_REN; routed and
# extracted it drove 0.192 pF with 1.21 ns of slew, setup there fell from
# +0.24 to -0.49 ns, and the round, which had cleared hold and 69 of 72
# slew misses, was not kept
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > [dbu $::env(REPAIR_HOLD_MAX_SPAN)]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "hold repair: [llength $held_nets] nets spanning more than $::env(REPAIR_HOLD_MAX_SPAN) um held"
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(REPAIR_HOLD_SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
foreach net $held_nets {
  $net setDoNotTouch 0
}
set_dont_use $::env(DONT_USE)
# register inputs that hold repair left under its margin get delay cells at
# the pin, so that a held long net is not left with a hold miss
# (flow/macro_hold.tcl)
repair_endpoint_hold $::env(HOLD_MARGIN) $::env(REPAIR_HOLD_SETUP_MARGIN) {}
# loads that still miss their slew limit at the far end of a long route
# get a repeater at its middle (flow/routes.tcl)
set repeaters [repair_long_routes]
# only new and resized cells are legalized; the rest keep their places, so
# that their nets keep their wires. In r25's round legalization moved
# place17585 by 2.4 um, its net was routed again from 524 to 587 um, and the
# far end, an SRAM input, read 0.62 ns against its 0.6 ns limit; with the
# unchanged cells held, the same round routed 693 nets again, not 1,591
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
puts $summary "nets routed again $rerouted"
puts $summary "route repeaters $repeaters"
puts $summary "nets kept on their last route [llength $kept]"
puts "repair: $rerouted nets routed again, [llength $kept] on their last route, $repeaters route repeaters"

# the changed nets routed again among the fillers
set_thread_count $::env(REPAIR_ROUTE_THREADS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
# the rounds are capped, because a violation that the router cannot mend
# keeps it in rounds of several minutes each up to its default of 64
set route_options [list -output_drc $::env(BUILD)/reports/${to}_drc.rpt -verbose 1 \
  -droute_end_iter $::env(REPAIR_ROUTE_END_ITERATION)]
tee -variable messages [list detailed_route {*}$route_options]
set violations [route_violations $messages]
write_db $::env(BUILD)/${to}_routed.odb

# antennas left by the final wires
set violations [repair_routed_antennas $to $route_options $violations]
set antennas [check_antennas -report_file $::env(BUILD)/reports/${to}_antenna.rpt]
set_thread_count $::env(THREADS)
global_connect

write_stage $to
puts $summary "detailed route violations $violations, antenna violations $antennas"
close $summary
