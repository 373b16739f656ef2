source flow/common.tcl
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(BUILD)/5_1_grt.odb

# fillers without decap, placed before routing so that the router sees them
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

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

lassign $::env(DETAIL_ROUTE_LAYERS) bottom top
set route_options [list -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(BUILD)/reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
tee -variable messages [list detailed_route {*}$route_options]
set violations [route_violations $messages]

# antennas left by the routed wires, repaired and routed again
for {set round 1} {$round <= 2} {incr round} {
  if {[check_antennas -report_file $::env(BUILD)/reports/5_route_antenna_$round.rpt] == 0} {
    break
  }
  repair_antennas $::env(ANTENNA_CELL)
  tee -variable messages [list detailed_route {*}$route_options]
  set violations [route_violations $messages]
}
set antennas [check_antennas -report_file $::env(BUILD)/reports/5_route_antenna.rpt]

# a route that ends with violations fails the stage, and the database is
# kept beside the report for a look at them
write_stage 5_route
set summary [open $::env(BUILD)/reports/5_route.rpt w]
puts $summary "detailed route violations $violations, antenna violations $antennas"
close $summary
if {$violations > 0 || $antennas > 0} {
  error "detailed route: $violations violations and $antennas antenna nets left"
}
