# each SRAM input on a net with other loads gets a buffer of its own beside
# the pin (BRANCH_BUFFER). Hold repair puts its delay on the driver of the endpoint's net; with
# the macro pin alone on that net, the delay goes on the short branch to
# the pin and the other loads keep their setup time. In run r16 a delay
# cell on rast_ready drove the read enables of several banks (0.20 pF,
# 1.26 ns of slew) and made the worst extracted path. Clock pins and pins
# held by tie cells are left alone. The buffers are not set dont_touch,
# because hold repair then fails on the nets that drive them (RSZ-3009);
# later setup repairs keep them with -skip_buffer_removal instead.
proc insert_branch_buffers {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || $net eq "NULL" ||
          [string match *CLK [$mterm getName]]} {
        continue
      }
      set loads [llength [$net getBTerms]]
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set tied [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]
        } else {
          incr loads
        }
      }
      if {$tied || $loads < 2} {
        continue
      }
      set box [$iterm getBBox]
      set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
      set pin_name "[$inst getName]/[$mterm getName]"
      incr count
      insert_buffer -buffer_cell $::env(BRANCH_BUFFER) -load_pins [get_pins $pin_name] \
        -location [list $x $y] -buffer_name branch_$count -net_name branch_net_$count
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      if {![string match branch_$count* [$buffer getName]]} {
        error "branches: $pin_name is driven by [$buffer getName], not by its branch buffer"
      }
    }
  }
  puts "branches: $count SRAM inputs on shared nets buffered"
  return $count
}
