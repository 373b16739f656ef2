source flow/common.tcl
source flow/timing_report.tcl
source flow/clock_sides.tcl

read_db $::env(BUILD)/3_place.odb
load_liberty
load_timing

# clock tree
# the kit's fanout limit of 8 binds the leaves, and the root and trunk get
# buffers every CTS_BUF_DISTANCE so that no trunk wire runs the width of the
# core unbuffered
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the tree builder leaves a register now and then on a trunk net, beside
# the next level's buffers (27 in run r19's tree): clocked a level early,
# through a trunk wire up to 530 um long. One of them, stack_enable in the
# stack channel, was fed round the stack's upper macro and missed the
# sign-off's 150 ps clock-pin slew at the typical corner (155 ps). Each
# such register gets a leaf buffer of its own beside it. Clock gates on
# trunk nets are where the builder means them to be and stay
proc clock_strays {} {
  set strays {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] in $::env(CTS_BUFFERS)} {
        incr buffers
      } elseif {[$master isSequential] && ![$master isBlock]} {
        set gate 0
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL" &&
              [[$other getNet] getSigType] eq "CLOCK"} {
            set gate 1
          }
        }
        if {!$gate} {
          lappend sinks $iterm
        }
      }
    }
    if {$buffers > 0} {
      lappend strays {*}$sinks
    }
  }
  return $strays
}
set index 0
foreach iterm [clock_strays] {
  set inst [$iterm getInst]
  set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "cts: no timing pin for the clock pin of [$inst getName]"
  }
  set box [$inst getBBox]
  insert_buffer -buffer_cell $::env(CTS_STRAY_BUFFER) -load_pins $pin \
    -location [list [micron [$box xMin]] [micron [$box yMin]]] \
    -buffer_name clkleaf_$index -net_name clkleafnet_$index
  incr index
}
if {[llength [clock_strays]] != 0} {
  error "cts: registers still on trunk nets after their leaf buffers"
}
puts "cts: $index registers on trunk nets given a leaf buffer ($::env(CTS_STRAY_BUFFER))"

# clock buffers against a macro's edge go to the side where fewer of their
# wires cross the macro (flow/clock_sides.tcl)
move_clock_buffers [dbu $::env(CLOCK_SIDE_DISTANCE)]
estimate_parasitics -placement
detailed_placement

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
load_constraints
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -placement

repair_design
estimate_parasitics -placement
# buffer removal is left out, so that the branch buffers at the SRAM pins stay
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supply_pins
estimate_parasitics -placement

write_stage 4_cts

# reports with the constraints as written
set summary [open $::env(BUILD)/reports/4_cts_timing.rpt w]
load_constraints
report_clock_skew -setup >> $::env(BUILD)/reports/4_cts_skew.rpt
report_clock_min_period >> $::env(BUILD)/reports/4_cts_skew.rpt
report_timing_summary $summary "cts $::env(PERIOD) ns"
report_hold_buffers $summary "cts $::env(PERIOD) ns"
set ::env(PERIOD) $::env(ECO_PERIOD)
load_constraints
report_timing_summary $summary "cts $::env(ECO_PERIOD) ns"
close $summary
