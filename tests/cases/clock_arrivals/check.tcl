# check_clock_arrivals (flow/clock_arrivals.tcl) on arrivals written here:
# rises inside the limit pass, one rise over it and a pin without an
# arrival before global routing each stop the check
source flow/clock_arrivals.tcl
set ::env(CLOCK_ARRIVAL_LIMIT) 1.0
set work $::env(SELFTEST_BUILD)
file mkdir $work

set tree [dict create u_a/r1/CLK 2.10 u_a/r2/CLK 2.15 u_bank/u_lo/A_CLK 3.30]
set good [dict create u_a/r1/CLK 2.30 u_a/r2/CLK 2.05 u_bank/u_lo/A_CLK 4.20]
set late [dict create u_a/r1/CLK 2.30 u_a/r2/CLK 3.65 u_bank/u_lo/A_CLK 3.40]
set extra [dict create u_a/r1/CLK 2.30 u_a/r2/CLK 2.05 u_bank/u_lo/A_CLK 3.40 u_b/r3/CLK 2.2]

set failed 0
proc expect {name want before after} {
  global work failed
  set code [catch {check_clock_arrivals $before $after $work/$name.rpt} message]
  set got [expr {$code ? "fail" : "pass"}]
  if {$got eq $want} {
    puts "selftest $name: $want as expected"
  } else {
    puts "selftest $name: expected $want, got $got ($message)"
    incr failed
  }
}
expect good pass $tree $good
expect late fail $tree $late
expect extra fail $tree $extra
if {$failed} {
  error "clock arrivals selftest: $failed cases gave the wrong verdict"
}
puts "clock arrivals selftest: 3 cases as expected"
