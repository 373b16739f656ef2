source flow/common.tcl

read_db $::env(BUILD)/3_1_global_place.odb
load_liberty
load_timing
source flow/scan.tcl
source flow/branches.tcl

# the flow times scan_en free, so that repair buffers its net and, once the
# chains are stitched, repairs hold on the shift paths; sign-off holds it
# by case analysis in each mode
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# tie cells near their loads
foreach port {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $port
}

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# setup repair strings sg13g2_buf_1 rebuffers in long chains on some paths
# (33 in a row, 3.5 ns), so those chains are taken out and the wires buffered
# and repaired again
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_1"} {
    foreach iterm [concat [[[$inst findITerm X] getNet] getITerms] [[[$inst findITerm A] getNet] getITerms]] {
      set other [$iterm getInst]
      if {$other ne $inst && [string match rebuffer* [$other getName]] &&
          [[$other getMaster] getName] eq "sg13g2_buf_1"} {
        lappend chained [$inst getName]
        break
      }
    }
  }
}
puts "rebuffer chains: [llength $chained] buffers"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_design
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}

insert_branch_buffers
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supply_pins
estimate_parasitics -placement

write_stage 3_place
write_verilog $::env(BUILD)/3_place.v

# reports with the constraints as written, scan_en held again
source flow/timing_report.tcl
set summary [open $::env(BUILD)/reports/3_place_timing.rpt w]
load_constraints
report_timing_summary $summary "place $::env(PERIOD) ns"
report_hold_buffers $summary "place $::env(PERIOD) ns"

# the same placement against the ECO period, port budgets included
set ::env(PERIOD) $::env(ECO_PERIOD)
load_constraints
report_timing_summary $summary "place $::env(ECO_PERIOD) ns"
close $summary
