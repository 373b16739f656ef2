# the tree stage's move of clock buffers across a macro (flow/cts.tcl)

# The tree builder moves a buffer whose branch point falls on a macro to the
# macro's nearest edge, whichever side its loads lie on. In run r27 the
# path to u_merge.state[3], in the channel between u_bank2.u_hi and
# u_bank3.u_lo, crossed u_bank2.u_hi four times (buffers at y 537, 696,
# 537 and 537 um, the loads of the last at 748 to 862 um). The banks block
# Metal1 to Metal3 and most of Metal4, so each crossing is routed round
# the macro: the routed nets read 0.15 to 0.34 pF, and the register's
# extracted clock arrival was 0.60 ns over the mean of all registers at the
# slow corner (port skew 0.546 ns at sign-off, over its 0.5 ns). The
# placement estimate of the tree stage sees none of this, since it draws
# straight wires over the macro.
#
# Each clock buffer that stands against a macro's lower or upper edge,
# within the macro's width, is moved to the other edge when fewer of its
# wires then cross the macro: a wire to each load, and the one from its
# driver, counted as crossing when its other end lies on the far side of
# the same macro within the macro's width. Buffers are taken deepest first,
# so that a buffer is judged with its loads where they will stay. The
# legalizer then places the moved buffers.

# the side of a macro that a point lies on: 1 above, -1 below, 0 beside
proc clock_side {macro x y} {
  set box [$macro getBBox]
  if {$x < [$box xMin] || $x > [$box xMax]} {
    return 0
  }
  if {$y >= [$box yMax]} {
    return 1
  }
  if {$y <= [$box yMin]} {
    return -1
  }
  return 0
}

proc clock_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_clock_buffers {edge_distance} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set masters [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]
  set buffers {}
  set buffers_by_name [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    lappend buffers $inst
    dict set buffers_by_name [$inst getName] $inst
  }
  if {[llength $buffers] == 0} {
    error "clock sides: no clock buffers"
  }
  # depth from the root, through clock buffers only
  set depths [dict create]
  foreach inst $buffers {
    set depth 0
    set current $inst
    while {1} {
      set driver ""
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set driver [[$iterm getNet] getFirstOutput]
        }
      }
      if {$driver eq "" || $driver eq "NULL" ||
          ![dict exists $buffers_by_name [[$driver getInst] getName]]} {
        break
      }
      set current [$driver getInst]
      incr depth
      if {$depth > 200} {
        error "clock sides: no root above [$inst getName]"
      }
    }
    lappend order [list $inst $depth]
  }
  set order [lsort -integer -decreasing -index 1 $order]
  set moved 0
  set crossings_before 0
  set crossings_after 0
  foreach entry $order {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    lassign [clock_center $inst] x y
    # the macro whose edge the buffer stands against
    set macro ""
    foreach candidate $macros {
      set mbox [$candidate getBBox]
      if {$x < [$mbox xMin] || $x > [$mbox xMax]} {
        continue
      }
      if {[$box yMax] <= [$mbox yMin] && [$mbox yMin] - [$box yMax] <= $edge_distance} {
        set macro $candidate
        set side -1
      } elseif {[$box yMin] >= [$mbox yMax] && [$box yMin] - [$mbox yMax] <= $edge_distance} {
        set macro $candidate
        set side 1
      }
    }
    if {$macro eq ""} {
      continue
    }
    # the far ends of its wires: the loads, and the driver
    set ends {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend ends [clock_center [$load getInst]]
          }
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found px py
          if {$found} {
            lappend ends [list $px $py]
          }
        }
      } elseif {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend ends [clock_center [$driver getInst]]
        } else {
          foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found px py
            if {$found} {
              lappend ends [list $px $py]
            }
          }
        }
      }
    }
    set here 0
    set there 0
    foreach end $ends {
      set end_side [clock_side $macro {*}$end]
      if {$end_side == -$side} {
        incr here
      } elseif {$end_side == $side} {
        incr there
      }
    }
    incr crossings_before $here
    if {$here > $there} {
      set mbox [$macro getBBox]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$side < 0} {
        set new_y [expr {[$mbox yMax] + ([$mbox yMin] - [$box yMax])}]
      } else {
        set new_y [expr {[$mbox yMin] - ([$box yMin] - [$mbox yMax]) - $height}]
      }
      $inst setLocation [$box xMin] $new_y
      incr moved
      incr crossings_after $there
    } else {
      incr crossings_after $here
    }
  }
  # crossings are counted as each buffer is judged, before the buffers
  # above it move
  puts "clock sides: $moved clock buffers moved across a macro; wires across a macro from buffers at its edges, $crossings_before before and $crossings_after after"
  return $moved
}
