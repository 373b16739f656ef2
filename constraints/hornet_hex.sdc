set mode func
if {[info exists ::SDC_MODE]} {
  set mode $::SDC_MODE
} elseif {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) ne ""} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func shift}} {
  error "SDC_MODE is $mode, and hornet_hex.sdc knows func and shift"
}

# core period, 7.5 ns in the base revision and 7.2 ns in the ECO revision
set period 7.5
if {[info exists ::PERIOD]} {
  set period $::PERIOD
} elseif {[info exists ::env(PERIOD)] && $::env(PERIOD) ne ""} {
  set period $::env(PERIOD)
}
set ring_period 40.0

# clocks
if {$mode eq "shift"} {
  set period 50.0
  set ring_period 50.0
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty and derates
# clk keeps 3% of 7.5 ns at 7.2 ns as well
if {$mode eq "func"} {
  set_clock_uncertainty -setup 0.225 [get_clocks clk]
  set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
} else {
  set_clock_uncertainty -setup 1.5 [all_clocks]
}
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins
if {$mode eq "func"} {
  # scan_mode and scan_en are tied low in functional operation
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # shift holds scan_mode and scan_en high and both resets released, so the
  # chains shift and the reset bypass passes a steady pin
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports ring_rst_n]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc port_budget {clock share inputs outputs} {
  set outside [at_mean_arrival $clock]
  set delay [expr {$share * [get_property [get_clocks $clock] period]}]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
  }
}

# command port
port_budget clk 0.40 {cmd_valid cmd_data*} {cmd_ready}

# axi read port
port_budget clk 0.45 {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast} \
  {axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}

# rasterizer port
port_budget clk 0.65 {rast_ready} \
  {rast_valid rast_data* rast_band[*] rast_band_end rast_end rast_empty rast_err*}

# register ring
port_budget ring_clk 0.50 {ring_in_valid ring_in_data*} {ring_out_valid ring_out_data*}

# scan chains, each on the clock of its flops; the last chain holds the
# ring_clk flops
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
port_budget clk 0.40 $core_scan_in $core_scan_out
port_budget ring_clk 0.40 [list "scan_in\[$ring_chain\]"] [list "scan_out\[$ring_chain\]"]

# asynchronous inputs and crossings
# in shift both resets are held, so the reset bounds belong to the
# functional mode only
if {$mode eq "shift"} {
  # no chain mixes the two clocks, and the functional paths between them are
  # captured in func, so in shift they keep a bound of one period and no
  # hold check between the two trees
  set_max_delay -ignore_clock_latency $period -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
if {$mode eq "func"} {
  # rst_n asserts asynchronously and is released through u_reset_core, so it
  # gets a bound instead of recovery and removal against clk
  set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]

  # ring_rst_n is released through u_reset_ring in the same way
  set_max_delay -ignore_clock_latency $period -from [get_ports ring_rst_n]
  set_false_path -hold -from [get_ports ring_rst_n]

  # ring to core: the request into u_ring.u_request_sync and the access
  # address and data that it qualifies. one core period keeps the held data
  # ahead of the synchronized request.
  set_max_delay -ignore_clock_latency $period -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

  # core to ring: ready and acknowledge into their synchronizers, and the read
  # data and error flag that the acknowledge qualifies, bounded the same way
  set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# design rules
# liberty binds a fanout of 8 on the cells only, so ports and macro outputs get
# it here. the 2.5 ns liberty slew limit is the edge of its tables, so repair
# works to 1 ns instead.
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
