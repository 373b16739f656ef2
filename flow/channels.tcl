set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# macro pairs
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {(u_bank[0-3]|u_stack)\W+u_(lo|hi)$} [$inst getName] -> pair half]} {
    dict lappend pairs $pair $inst
  }
}

# the register that alone drives a macro input, or the registers that are
# the only loads of a macro output (at most CHANNEL_CAPTURE_MAX of them),
# and the pin's x. A read data bit that is captured by several copies, such
# as the walker's staged orientation and its two per-axis copies, has all
# of them held: in run r19 they were left free, and the stack's read data
# crossed the die through seven repeaters to reach them (-0.131 ns)
proc pin_registers {macro macros} {
  set registers {}
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] ne "SIGNAL" || $net eq "NULL" || [string match *CLK [$mterm getName]]} {
      continue
    }
    set cells {}
    set foreign 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst in $macros} {
        continue
      }
      if {[$other isOutputSignal] || [$mterm getIoType] eq "OUTPUT"} {
        lappend cells $inst
      } else {
        set foreign 1
      }
    }
    if {$foreign || [llength $cells] == 0} {
      continue
    }
    set sequential 1
    foreach cell $cells {
      if {![[$cell getMaster] isSequential]} {
        set sequential 0
      }
    }
    set most [expr {[$mterm getIoType] eq "OUTPUT" ? $::env(CHANNEL_CAPTURE_MAX) : 1}]
    if {$sequential && [llength $cells] <= $most} {
      foreach cell $cells {
        lappend registers [list $cell [[$iterm getBBox] xMin]]
      }
    }
  }
  return $registers
}

# the registers at the pins of a macro pair are placed by hand in the pair's
# channel and held there through global placement; left free, the placer
# pulls them towards their logic and their pin nets cross the macros, which
# block Metal1 to Metal4. Each macro's registers take the rows next to its
# own pin edge, in the order of their pins.
set held {}
foreach pair [lsort [dict keys $pairs]] {
  set macros [dict get $pairs $pair]
  set channel_bottom [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMax}]]
  set channel_top [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMin}]]
  set channel_left [[[lindex $macros 0] getBBox] xMin]
  set channel_right [[[lindex $macros 0] getBBox] xMax]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top &&
        [$box xMin] <= $channel_left && [$box xMax] >= $channel_right} {
      lappend rows [list [$box yMin] [$row getOrient]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set placed 0
  foreach macro $macros {
    set side [expr {[$macro getOrient] eq "MX" ? $rows : [lreverse $rows]}]
    set free [dict create]
    foreach row $side {
      dict set free [lindex $row 0] $channel_left
    }
    foreach entry [lsort -integer -index 1 [pin_registers $macro $macros]] {
      lassign $entry cell pin_x
      if {[$cell getPlacementStatus] eq "FIRM"} {
        continue
      }
      set width [[$cell getMaster] getWidth]
      set target [expr {min(max($pin_x - $width / 2, $channel_left), $channel_right - $width)}]
      set target [expr {$channel_left + (($target - $channel_left) / $site_width) * $site_width}]
      set best ""
      foreach row $side {
        lassign $row y orient
        set x [expr {max($target, [dict get $free $y])}]
        if {$x + $width <= $channel_right && ($best eq "" || abs($x - $target) < abs([lindex $best 0] - $target))} {
          set best [list $x $y $orient]
        }
      }
      if {$best eq ""} {
        error "channels: no room for [$cell getName] in the $pair channel"
      }
      lassign $best x y orient
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      dict set free $y [expr {$x + $width}]
      lappend held $cell
      incr placed
    }
  }
  puts [format "channel %-8s %4d registers in %d rows" $pair $placed [llength $rows]]
}
