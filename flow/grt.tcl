source flow/common.tcl
source flow/timing_report.tcl
source flow/clock_arrivals.tcl
source flow/port_clocks.tcl

read_db $::env(BUILD)/4_cts.odb
load_liberty
load_timing
set ::clock_tree_built 1
load_constraints
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# congestion is reported, not repaired, so routing goes on past overflow and
# the report shows where
proc route_overflow {messages} {
  set overflow ""
  foreach line [split $messages "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
      set overflow [list $total $horizontal $vertical]
    }
  }
  if {$overflow eq ""} {
    error "global route: no overflow total in its report"
  }
  return $overflow
}
# the tree stage's clock arrivals, with the placement estimate
estimate_parasitics -placement
set tree_arrivals [clock_arrivals]

tee -variable messages [list global_route -allow_congestion \
  -congestion_report_file $::env(BUILD)/reports/5_1_grt_congestion.rpt -verbose]
set overflow [route_overflow $messages]

# slew, capacitance, setup and hold with global-route parasitics, so that
# the routed rounds are left a small remainder: slew and capacitance keep
# the routed rounds' margins (REPAIR_*_MARGIN), since extraction reads
# more than the global-route estimate on long nets. The repairs work on the
# routed estimate, and only the nets that they and legalization touch are
# routed again
# the port budgets take the mean clock arrival as the constraints are read,
# so they are read again once the clock nets have parasitics
estimate_parasitics -global_routing
load_constraints
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -global_routing
check_clock_arrivals $tree_arrivals [clock_arrivals] $::env(BUILD)/reports/5_1_grt_clock.rpt
# port-path registers far from the mean arrival trade leaves with registers
# nearby (flow/port_clocks.tcl); the two leaf nets are routed again, and the
# port budgets read again with the new mean
global_route -start_incremental -allow_congestion
balance_port_clocks clk slow $::env(PORT_CLOCK_TARGET) $::env(PORT_CLOCK_DISTANCE) \
  $::env(PORT_CLOCK_EXCLUDE) sg13g2_buf_* $::env(BUILD)/reports/5_1_grt_port_clocks.rpt
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
load_constraints
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
# buffer removal is left out, so that the branch buffers at the SRAM pins stay
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_buffer_removal
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental -allow_congestion
detailed_placement
tee -variable messages [list global_route -end_incremental -allow_congestion -verbose]
if {[catch {route_overflow $messages} after_repair] == 0} {
  set overflow $after_repair
}

# antennas
# each round routes the repaired nets again incrementally, which took over
# 25 minutes a round here, so the detailed-route stage can take them instead
if {$::env(ANTENNA_ITERATIONS) > 0} {
  repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) -allow_congestion
}
check_placement -verbose
check_macros
global_connect
check_supply_pins
estimate_parasitics -global_routing

foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {fanout capacitance} \
    > $::env(BUILD)/reports/5_1_grt_hold_$corner.rpt
}
set summary [open $::env(BUILD)/reports/5_1_grt.rpt w]
puts $summary "overflow total [lindex $overflow 0], largest in one gcell [lindex $overflow 1] horizontal and [lindex $overflow 2] vertical"
report_timing_summary $summary "grt $::env(PERIOD) ns"
report_hold_buffers $summary "grt $::env(PERIOD) ns"

write_stage 5_1_grt

# the same database against the ECO period, port budgets included
set ::env(PERIOD) $::env(ECO_PERIOD)
load_constraints
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -global_routing
report_timing_summary $summary "grt $::env(ECO_PERIOD) ns"
close $summary
