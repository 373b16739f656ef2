# the global-route stage's check of the clock arrivals (flow/grt.tcl)

# the latest clock arrival at every register's and macro's clock pin, by
# pin name, with the parasitics in place
proc clock_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock arrivals: [get_full_name $pin] has no arrival ($arrival)"
    }
    dict set arrivals [get_full_name $pin] $arrival
  }
  if {[dict size $arrivals] == 0} {
    error "clock arrivals: no register clock pins"
  }
  return $arrivals
}

# global routing's estimate of a clock net against the tree stage's: in run
# r26 global routing took clknet_7_62_0_clk_regs round u_bank1.u_lo, partly
# on Metal2, its estimate read 0.61 pF and put six leaf buffers' registers
# 1.5 ns late, and hold repair then added about 1,300 delay cells for a
# skew that the extraction did not show (0.35 ns). A clock pin whose
# arrival rose by more than CLOCK_ARRIVAL_LIMIT stops the stage before any
# repair acts on it
proc check_clock_arrivals {before after file} {
  set rises {}
  dict for {pin arrival} $after {
    if {![dict exists $before $pin]} {
      error "clock arrivals: $pin has no arrival before global routing"
    }
    lappend rises [list $pin [expr {$arrival - [dict get $before $pin]}]]
  }
  set rises [lsort -real -decreasing -index 1 $rises]
  set over 0
  foreach rise $rises {
    if {[lindex $rise 1] > $::env(CLOCK_ARRIVAL_LIMIT)} {
      incr over
    }
  }
  set ch [open $file w]
  puts $ch "clock pins [llength $rises], arrival rise from the tree stage's estimate to global routing's: largest [format %.3f [lindex $rises 0 1]] ns, [format %.3f [lindex $rises end 1]] ns least; $over over the limit of $::env(CLOCK_ARRIVAL_LIMIT) ns"
  foreach rise [lrange $rises 0 19] {
    puts $ch [format "%-60s %+.3f" {*}$rise]
  }
  close $ch
  puts "clock arrivals: largest rise [format %.3f [lindex $rises 0 1]] ns at [lindex $rises 0 0], $over pins over $::env(CLOCK_ARRIVAL_LIMIT) ns"
  if {$over > 0} {
    error "clock arrivals: $over clock pins arrive more than $::env(CLOCK_ARRIVAL_LIMIT) ns later at global routing than at the tree stage ($file)"
  }
}
