# hold delay of the SRAM inputs, put beside each macro pin ahead of the
# general hold repair. repair_timing -hold puts its delay on the driver of
# the endpoint's net, where it sees setup slack; on run r20 its buffer for
# u_bank2.u_hi/B_REN sat at the read enable's gate in the centre channel
# and drove the wire that runs round the macro (setup -0.409 ns with delay
# cells, -1.406 ns with plain buffers, once routed). Here each macro input
# that misses hold by more than its margin gets delay cells inserted on the
# pin alone, at the pin: the cell drives only the short wire to the pin, and
# the driver upstream (the branch buffer of flow/branches.tcl on shared
# nets) keeps the long wire with one small load at its end.
#
# It runs in the routed rounds and the ECO rounds only, where few pins need
# it (78 in r20's first round). Run r21 used it from placement on: 2,354
# delay cells stood at the macros' pin edges, global routing overflowed in
# 691 gcells (r20: 117) and read -2.184 ns of setup, so placement, the tree
# and global routing keep hold repair's own placement of the bulk delay.
#
# A round measures hold at each corner and setup at the pin, picks one
# delay cell for each pin by the delay that it still needs at the slow
# corner (the fast corner's need counted at MACRO_HOLD_FAST_RATIO, the ratio
# of the delay cells' slow to fast delays in the kit's Liberty), and never
# more than the pin's setup slack above setup_margin allows. refresh is run
# after each round's insertions, before timing is read again.

# the delay cells, shortest first, with their delay at the slow corner for
# a light load (Liberty cell_rise, second load index)
set ::macro_hold_cells {
  sg13g2_dlygate4sd1_1 0.28
  sg13g2_dlygate4sd2_1 0.36
  sg13g2_dlygate4sd3_1 0.66
}

proc macro_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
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
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lappend pins "[$inst getName]/[$mterm getName]"
    }
  }
  return $pins
}

# hold slack of each pin below margin at one corner, as a dict
proc macro_hold_misses {pins corner margin} {
  set misses [dict create]
  foreach path [find_timing_paths -to [get_pins $pins] -path_delay min -scenes $corner \
                  -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    dict set misses $pin [get_property $path slack]
  }
  return $misses
}

proc repair_macro_hold {margin setup_margin refresh} {
  set pins [macro_input_pins]
  if {[llength $pins] == 0} {
    error "macro hold: no macro input pins"
  }
  return [repair_pin_hold $pins $margin $setup_margin $refresh "macro hold" macro_hold "at macro inputs"]
}

# The register inputs that the general hold repair leaves under its margin
# get the same treatment, a delay cell at the pin. In r28's routed round
# hold repair held the nets whose pins span more than REPAIR_HOLD_MAX_SPAN,
# and left u_bucket.channel_data[1][17] at -0.001 ns at the fast corner
# (-0.006 ns once extracted): its data comes straight from a flop whose
# clock is 0.43 ns earlier, across a bank, on a net longer than that span.
# The round's judge then kept the unrepaired detailed route, with its 71
# slew pins and 160 antenna nets, for that one endpoint. A cell at the pin
# loads the long net with one input in place of the register's
proc endpoint_hold_pins {margin} {
  set pins [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      dict set pins [get_full_name $pin] 1
    }
  }
  return [dict keys $pins]
}

proc repair_endpoint_hold {margin setup_margin refresh} {
  set pins [endpoint_hold_pins $margin]
  if {[llength $pins] == 0} {
    puts "endpoint hold: no register input under $margin ns"
    return 0
  }
  return [repair_pin_hold $pins $margin $setup_margin $refresh "endpoint hold" endpoint_hold "at register inputs"]
}

proc repair_pin_hold {pins margin setup_margin refresh label prefix where} {
  set ratio $::env(MACRO_HOLD_FAST_RATIO)
  set inserted 0
  set count 0
  for {set round 1} {$round <= $::env(MACRO_HOLD_ROUNDS)} {incr round} {
    set slow [macro_hold_misses $pins slow $margin]
    set fast [macro_hold_misses $pins fast $margin]
    set need [dict create]
    dict for {pin slack} $slow {
      dict set need $pin [expr {$margin - $slack}]
    }
    dict for {pin slack} $fast {
      set value [expr {($margin - $slack) * $ratio}]
      if {![dict exists $need $pin] || [dict get $need $pin] < $value} {
        dict set need $pin $value
      }
    }
    set placed 0
    set limited 0
    dict for {pin delay} $need {
      set setup [get_property [get_pins $pin] slack_max]
      set room [expr {$setup eq "INF" ? 1e9 : $setup - $setup_margin}]
      # the longest cell that the need and the setup room allow, or the
      # shortest one if the need is smaller than that
      set cell ""
      foreach {name cell_delay} $::macro_hold_cells {
        if {$cell_delay > $room} {
          break
        }
        if {$cell eq "" || $cell_delay <= $delay} {
          set cell $name
        }
      }
      if {$cell eq ""} {
        incr limited
        continue
      }
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      set box [$iterm getBBox]
      set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr count
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list $x $y] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      incr placed
    }
    puts [format "%s: round %d, %d pins under %.3f ns, %d delay cells placed, %d held by setup" \
            $label $round [dict size $need] $margin $placed $limited]
    incr inserted $placed
    if {$placed == 0} {
      break
    }
    uplevel #0 $refresh
  }
  puts "$label: $inserted delay cells $where"
  return $inserted
}
