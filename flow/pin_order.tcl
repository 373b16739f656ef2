# the pin order view: every signal pin with its edge, its place along the
# edge (west to east on the north and south edges, south to north on the
# east and west edges), its layer and its centre
source flow/common.tcl

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] != 1} {
    error "pin order: [$bterm getName] has [llength $shapes] shapes"
  }
  set box [lindex $shapes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
  set edge ""
  foreach {side distance} $distances {
    if {$distance == 0} {
      set edge $side
    }
  }
  if {$edge eq ""} {
    error "pin order: [$bterm getName] does not touch the die edge"
  }
  set along [expr {$edge in {north south} ? $x : $y}]
  lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
}

set out [open $::env(PIN_ORDER) w]
puts $out "# pin order of $::env(DESIGN), written by flow/pin_order.tcl (make views)"
puts $out "# edge order pin layer x_um y_um"
foreach edge {north east south west} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin side along name layer x y
    incr order
    puts $out [format "%s %d %s %s %.3f %.3f" $edge $order $name $layer [micron $x] [micron $y]]
  }
}
close $out
puts "pin order: [llength $pins] pins"
