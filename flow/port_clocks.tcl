# the global-route stage's balance of the port registers' clock (flow/grt.tcl)

# The sign-off holds the clock arrival of every register on a port path
# within 0.5 ns of the mean arrival of the clock's registers (slow corner).
# The tree builder places its branch points by the sinks alone, and a tree
# wire whose ends lie on opposite sides of a bank is routed round the bank's
# end, so a few leaves come late once the clock nets are routed. On r28's
# tree at global routing one of the 404 port-path registers,
# u_clip.win_shift[0], read +0.520 ns over the mean, and none of the others
# more than +0.2 ns (sign-off port skew 0.487 ns, runs/r28_release.rst).
#
# Each port-path register whose arrival lies more than PORT_CLOCK_TARGET
# from the mean trades clock pins with the nearest register off the port
# paths (within PORT_CLOCK_DISTANCE, else twice or three times it) whose
# arrival lies within the target less 0.05 ns, on a leaf of the same branch
# of the tree (below the same clock gate, or below none). Both leaves keep
# their fanout, and only the two leaf nets change. The other register takes
# the late leaf: it is on no port path, so only its own paths see the
# change, and the repairs after this step time them. On r28's tree the
# trade of u_clip.win_shift[0] with piece_data[97], 20.5 um away, left the
# port-path registers within -0.085 to +0.226 ns of the mean (trial r29a,
# runs/r29_release.rst).
#
# Port-path registers are found through combinational cells from each port
# but the excluded ones (the clocks, the resets, and the scan enables, which
# reach every flop).

# clock pins of the registers of a clock, by name
proc port_clock_registers {clock} {
  set pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    dict set pins [get_full_name $cell] $pin
  }
  return $pins
}

# the registers on paths from the inputs or to the outputs, by name
proc port_path_registers {registers exclude} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $exclude || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set seen [dict create]
    set todo [list [$bterm getNet]]
    while {[llength $todo]} {
      set net [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          set name [string map [list "\\" ""] [$inst getName]]
          if {[dict exists $registers $name]} {
            dict set cells $name 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL"} {
            continue
          }
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend todo [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $cells]
}

# the branch of the tree that a clock pin hangs on: the first driver above
# it that is not a clock buffer (a clock gate), or "root"
proc port_clock_branch {iterm buffers} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    if {![string match $buffers [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "port clocks: clock buffer [$inst getName] has no input net"
    }
    set net [$input getNet]
  }
  error "port clocks: no root above [[$iterm getInst] getName]"
}

proc port_clock_iterm {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "port clocks: [get_full_name $pin] has no clock net"
  }
  return $iterm
}

# the mean arrival of the clock's registers, the macros left out
proc port_clock_mean {registers} {
  set sum 0.0
  dict for {name pin} $registers {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [dict size $registers]}]
}

proc port_clock_spread {names registers mean} {
  set low 1e9
  set high -1e9
  foreach name $names {
    set offset [expr {[get_property [dict get $registers $name] arrival_max_rise] - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  return [list $low $high]
}

# returns the trades made, as pairs of register names, and the port-path
# registers. Arrivals are the latest over the corners (the slow corner's);
# corner names it in the report
proc balance_port_clocks {clock corner target distance exclude buffers report} {
  set registers [port_clock_registers $clock]
  set ports [port_path_registers $registers $exclude]
  if {[llength $ports] == 0} {
    error "port clocks: no registers on port paths of $clock"
  }
  set mean [port_clock_mean $registers]
  set is_port [dict create]
  foreach name $ports {
    dict set is_port $name 1
  }
  # every register's arrival, place and branch
  set facts [dict create]
  dict for {name pin} $registers {
    set iterm [port_clock_iterm $pin]
    set box [[$iterm getInst] getBBox]
    dict set facts $name [list [get_property $pin arrival_max_rise] [$box xMin] [$box yMin] \
      [port_clock_branch $iterm $buffers] $iterm]
  }
  set ch [open $report w]
  lassign [port_clock_spread $ports $registers $mean] low high
  puts $ch [format "clock %s: %d registers, %d on port paths, mean arrival %.3f ns (%s); port registers %+.3f to %+.3f ns of the mean before" \
    $clock [dict size $registers] [llength $ports] $mean $corner $low $high]
  set late {}
  foreach name $ports {
    set offset [expr {[lindex [dict get $facts $name] 0] - $mean}]
    if {abs($offset) > $target} {
      lappend late [list $name $offset]
    }
  }
  set late [lsort -real -decreasing -index 1 [lsort -index 0 $late]]
  set used [dict create]
  set swaps {}
  set limit [dbu $distance]
  foreach entry $late {
    lassign $entry name offset
    lassign [dict get $facts $name] arrival x y branch iterm
    # the nearest register whose arrival would bring this one within the
    # target with 0.05 ns to spare, looked for within the distance and then
    # within twice and three times it
    set best ""
    foreach reach [list $limit [expr {2 * $limit}] [expr {3 * $limit}]] {
      set best_cost 1e9
      dict for {other fact} $facts {
        if {[dict exists $is_port $other] || [dict exists $used $other]} {
          continue
        }
        lassign $fact other_arrival other_x other_y other_branch other_iterm
        if {$other_branch ne $branch || [$other_iterm getNet] eq [$iterm getNet]} {
          continue
        }
        set span [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$span > $reach} {
          continue
        }
        set other_offset [expr {abs($other_arrival - $mean)}]
        if {$other_offset > $target - 0.05} {
          continue
        }
        # nearest first, then nearest the mean
        set cost [expr {$span / double($reach) + $other_offset / $target}]
        if {$cost < $best_cost} {
          set best $other
          set best_cost $cost
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      puts $ch [format "  %-56s %+.3f  no register to swap with" $name $offset]
      continue
    }
    set other_iterm [lindex [dict get $facts $best] 4]
    set net [$iterm getNet]
    set other_net [$other_iterm getNet]
    $iterm disconnect
    $other_iterm disconnect
    $iterm connect $other_net
    $other_iterm connect $net
    dict set used $best 1
    dict set used $name 1
    lappend swaps [list $name $best]
    puts $ch [format "  %-56s %+.3f  swapped with %s (%+.3f, %.1f um away)" $name $offset $best \
      [expr {[lindex [dict get $facts $best] 0] - $mean}] \
      [micron [expr {abs([lindex [dict get $facts $best] 1] - $x) + abs([lindex [dict get $facts $best] 2] - $y)}]]]
  }
  puts $ch "[llength $swaps] swaps of [llength $late] port registers over $target ns"
  close $ch
  return [list $swaps $ports]
}
