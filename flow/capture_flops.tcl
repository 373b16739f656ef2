# ECO step: a register that captures a macro output directly (the macro's
# output pin drives its D pin, with no cell between them) and misses setup
# has no cell on its path that sizing could change. The kit's
# sg13g2_sdfbbp_1 (scan flop with set and reset) needs about 0.11 ns less
# setup time than sg13g2_sdfrbpq_1 at the slow corner (Liberty
# rise_constraint of D, 0.210 against 0.318 ns at the smallest slews), so
# such a register becomes that cell, its SET_B held high by the tie that
# already holds its RESET_B (a register without reset). The instance keeps
# its name and every net; Q_N stays open. Returns the registers changed.
proc swap_capture_flops {margin} {
  set block [ord::get_db_block]
  set target [[ord::get_db] findMaster $::env(ECO_CAPTURE_FLOP)]
  if {$target eq "NULL"} {
    error "capture flops: no master $::env(ECO_CAPTURE_FLOP)"
  }
  set swapped {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set points [get_property $path points]
    set end_pin [get_property $path endpoint]
    set end_iterm [sta::sta_to_db_pin $end_pin]
    if {$end_iterm eq "NULL" || [[$end_iterm getMTerm] getName] ne "D"} {
      continue
    }
    set inst [$end_iterm getInst]
    if {[[$inst getMaster] getName] ni $::env(ECO_CAPTURE_FLOP_FROM)} {
      continue
    }
    # the data arrives straight from a macro's output pin
    set driver [[$end_iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    # a register without reset: its RESET_B is held by a tie-high cell
    set reset_net [[$inst findITerm RESET_B] getNet]
    set tie [expr {$reset_net eq "NULL" ? "NULL" : [$reset_net getFirstOutput]}]
    if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tiehi"} {
      continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    $inst rename ${name}_eco_old
    set new [odb::dbInst_create $block $target $name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
      set iterm [$new findITerm $pin]
      if {$iterm eq "NULL"} {
        error "capture flops: $::env(ECO_CAPTURE_FLOP) has no pin $pin for $name"
      }
      $iterm connect $net
    }
    [$new findITerm SET_B] connect $reset_net
    lappend swapped $name
  }
  puts "capture flops: [llength $swapped] registers that capture a macro output became $::env(ECO_CAPTURE_FLOP)"
  return $swapped
}
