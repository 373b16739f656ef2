source flow/common.tcl

read_db $::env(BUILD)/6_final.odb
set views $::env(BUILD)/views
set lef $views/$::env(DESIGN).lef

write_abstract_lef $lef

# every port is a pin of the abstract, on its layers
set signal_layers [list $::env(PIN_LAYER_VERTICAL) $::env(PIN_LAYER_HORIZONTAL)]
set faults {}
set pins 0
set pin ""
set channel [open $lef]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set use ""
    set layers {}
    continue
  }
  if {$pin eq ""} {
    continue
  }
  regexp {^\s+USE (\S+) ;} $line -> use
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer] && $layer ni $layers} {
    lappend layers $layer
  }
  if {[regexp {^  END } $line]} {
    incr pins
    set allowed [expr {$use in {POWER GROUND} ? "TopMetal1" : $signal_layers}]
    set stray {}
    foreach layer $layers {
      if {$layer ni $allowed} {
        lappend stray $layer
      }
    }
    if {![llength $layers] || [llength $stray]} {
      lappend faults "$pin ($use) on $layers"
    }
    set pin ""
  }
}
close $channel
set ports [llength [[ord::get_db_block] getBTerms]]
if {$pins != $ports} {
  lappend faults "$pins pins for $ports ports"
}
if {[llength $faults]} {
  error "abstract: [llength $faults] faults, first [lrange $faults 0 4]"
}
puts "abstract: $pins pins, signals on $signal_layers, supplies on TopMetal1"

# constraints as signed off, at the slow corner after the clock tree
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_spef $views/$::env(DESIGN)_slow.spef
set ::clock_tree_built 1
load_constraints
write_sdc -no_timestamp $views/$::env(DESIGN).sdc

# constraints of the timing models
# every port loses its driving cell, whose delay write_timing_model would
# add to the port's arcs while the chip times its own driver there, and the
# derates and uncertainty go, because the chip's own timing applies them at
# the block's pins
set dropped 0
set kept {}
set command {}
set channel [open $views/$::env(DESIGN).sdc]
foreach line [split [read $channel] "\n"] {
  lappend command $line
  if {[string index $line end] eq "\\"} {
    continue
  }
  set text [join $command "\n"]
  set command {}
  if {[regexp {^set_driving_cell } $text]} {
    incr dropped
  } elseif {![regexp {^(set_timing_derate|set_clock_uncertainty) } $text]} {
    lappend kept $text
  }
}
close $channel
if {$dropped == 0} {
  error "model constraints: $views/$::env(DESIGN).sdc has no set_driving_cell"
}
set left [llength [lsearch -all $kept "*set_driving_cell*"]]
if {$left} {
  error "model constraints: $left set_driving_cell commands left after dropping $dropped"
}
puts "model constraints: $dropped driving cells dropped"
set channel [open $::env(BUILD)/6_model.sdc w]
puts $channel [join $kept "\n"]
close $channel
