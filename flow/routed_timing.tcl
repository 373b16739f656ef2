source flow/common.tcl
source flow/timing_report.tcl

read_db $::env(BUILD)/6_final.odb
load_liberty
set ::clock_tree_built 1
set summary [open $::env(BUILD)/reports/6_timing.rpt w]

# the base period and the ECO period on the same routed database. The
# parasitics are read before the first constraint set too, because the port
# budgets take the mean clock arrival when the constraints are read, and
# after each, because a port load set after them is timed wrongly
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/views/$::env(DESIGN)_$corner.spef
}
foreach period [list $::env(PERIOD) $::env(ECO_PERIOD)] {
  set ::env(PERIOD) $period
  load_timing
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/views/$::env(DESIGN)_$corner.spef
  }
  report_timing_summary $summary "routed $period ns"
}
close $summary
