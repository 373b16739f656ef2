set block [ord::get_db_block]

# the clock port behind a register, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# scan flops by clock domain
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  set location [$inst getLocation]
  dict lappend domains $clock [list $inst [lindex $location 0] [lindex $location 1]]
}

# chain order
# the core domain is cut into one column of flops per chain, west to east.
# each chain runs north up the west half of its column and back south down
# the east half, so both of its ends lie near the scan pins on the south edge.
proc column_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr ports
  }
}
set chains {}
set core [lsort -integer -index 1 [dict get $domains clk]]
set core_chains [expr {$ports - 1}]
set count [llength $core]
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $count / $core_chains}]
  set last [expr {($index + 1) * $count / $core_chains - 1}]
  lappend chains [list clk [column_order [lrange $core $first $last]]]
}
lappend chains [list ring_clk [column_order [dict get $domains ring_clk]]]

# stitching
# a chain that would end on a synchronizer's first stage ends on the flop
# before it instead, because the crossing check reads that as an unsynchronized
# path to the scan output
set report [open $::env(BUILD)/reports/scan_chains.rpt w]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set index -1
foreach entry $chains {
  lassign $entry domain flops
  incr index
  if {[llength $flops] > $::env(SCAN_MAX_LENGTH)} {
    error "scan: chain $index has [llength $flops] flops, more than $::env(SCAN_MAX_LENGTH)"
  }
  if {[llength $flops] == 0} {
    error "scan: chain $index is empty"
  }
  if {[string match *first_stage* [[lindex $flops end] getName]]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
  }
  if {[string match *first_stage* [[lindex $flops end] getName]]} {
    error "scan: chain $index ends on a synchronizer's first stage"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no ports for chain $index"
  }
  set net [$scan_in getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }

  # the tie that held the output low gives way to a buffer from the last flop
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[[$tie getMaster] getName] ne "sg13g2_tielo"} {
      error "scan: scan_out\[$index\] is driven by [[$tie getMaster] getName]"
    }
    odb::dbInst_destroy $tie
  }
  set last [lindex $flops end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  puts $report [format "chain %2d %-8s %4d flops, %s to %s" $index $domain [llength $flops] \
    [[lindex $flops 0] getName] [$last getName]]
}
close $report
puts "scan: [llength $chains] chains stitched"
