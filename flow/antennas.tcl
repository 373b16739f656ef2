# antenna repair on a routed database: each round checks the antennas, puts
# diodes (ANTENNA_CELL) where they break the rule and routes the changed
# nets again among the fillers, up to ANTENNA_ROUTE_ROUNDS rounds. name is
# the stage's name for the reports; returns the router's violations after
# the last route (the given count if no round was needed)
proc repair_routed_antennas {name route_options violations} {
  for {set round 1} {$round <= $::env(ANTENNA_ROUTE_ROUNDS)} {incr round} {
    if {[check_antennas -report_file $::env(BUILD)/reports/${name}_antenna_$round.rpt] == 0} {
      break
    }
    remove_fillers
    # the incremental global route of the changed nets may end congested,
    # which detailed routing resolves; without -allow_congestion the guides
    # that repair_antennas saves are marked congested and the router refuses
    # them (DRT-0352, r16's first trial)
    repair_antennas $::env(ANTENNA_CELL) -allow_congestion
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    tee -variable messages [list detailed_route {*}$route_options]
    set violations [route_violations $messages]
  }
  return $violations
}
