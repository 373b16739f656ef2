source flow/common.tcl
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(BUILD)/5_1_grt.odb

# fillers without decap, placed before routing so that the router sees them
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)
set route_options [list -output_drc $::env(BUILD)/reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1]

# a trial stops the router after a few rounds, to see every class of
# sign-off violation on a database that is not yet clean
if {$::env(DETAIL_ROUTE_END_ITERATION) ne ""} {
  lappend route_options -droute_end_iter $::env(DETAIL_ROUTE_END_ITERATION)
}
tee -variable messages [list detailed_route {*}$route_options]
set violations [route_violations $messages]

# violations left by the router are reported, not fatal, so that the
# database goes on to sign-off and the checks there count them
write_stage 5_route
set summary [open $::env(BUILD)/reports/5_route.rpt w]
puts $summary "detailed route violations $violations"
close $summary
