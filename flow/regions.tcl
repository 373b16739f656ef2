# the merger's registers and every register that rast_ready reaches are
# placed at the east end of the centre channel, beside the rast_ pins.
# Left free, the placer put some of the merger's registers west of the east
# bank column, and rast_ready (65% of the period outside the block) reached
# u_merge.read_room[1] through nine wire buffers (run r17). The members are
# found by query: the cells of u_merge and the registers at the end of any
# timed path from rast_ready. The registers at the bank pins stay in their
# channels, and the SRAM read enables where they are.
set block [ord::get_db_block]
set core [$block getCoreArea]

set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_merge\W} [$inst getName]] && ![[$inst getMaster] isBlock] &&
      [$inst getPlacementStatus] ne "FIRM"} {
    dict set members [$inst getName] $inst
  }
}
if {[dict size $members] == 0} {
  error "regions: no cell of u_merge"
}
set merger [dict size $members]

# timing names carry no escapes, database names may
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set reached 0
foreach path [find_timing_paths -from [get_ports rast_ready] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  set name [string map {\\ {}} [get_full_name $cell]]
  if {![dict exists $by_name $name]} {
    error "regions: no instance for endpoint cell [get_full_name $cell]"
  }
  set inst [dict get $by_name $name]
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  if {![dict exists $members [$inst getName]]} {
    dict set members [$inst getName] $inst
    incr reached
  }
}

# the centre channel of the east bank column: between the south pair's
# upper macro and the north pair's lower one, less the macro halo
set east_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO) && [regexp {u_bank[23]\W} [$inst getName]]} {
    lappend east_banks $inst
  }
}
if {[llength $east_banks] != 4} {
  error "regions: [llength $east_banks] macros in the east bank column, 4 expected"
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set channel_bottom [$core yMin]
set channel_top [$core yMax]
set column_west [$core xMax]
foreach inst $east_banks {
  set box [$inst getBBox]
  set column_west [expr {min($column_west, [$box xMin])}]
  if {[$box yMax] <= $middle} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  } elseif {[$box yMin] >= $middle} {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  }
}
set halo [dbu $::env(MACRO_HALO)]
set y0 [expr {$channel_bottom + $halo}]
set y1 [expr {$channel_top - $halo}]

# the width holds the members' area at MERGE_AREA_DENSITY
set area 0.0
dict for {name inst} $members {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set x1 [$core xMax]
set width [expr {round($area / $::env(MERGE_AREA_DENSITY) / ($y1 - $y0))}]
set x0 [expr {$x1 - $width}]
if {$x0 < $column_west} {
  error "regions: the merger needs [micron $width] um of the centre channel, more than the column's"
}

# the members are spread evenly over the rows of the area, from the east
# edge inwards, and held through global placement like the channel
# registers, so that their logic gathers round them; they are released
# before legalization. A placement region (dbRegion) was tried first: the
# placer counted 59,697 um2 of fixed cells inside its 58,297 um2 and
# diverged (GPL-0305)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
    lappend rows [list [$box yMin] [$row getOrient]]
  }
}
set rows [lsort -integer -index 0 $rows]
if {[llength $rows] == 0} {
  error "regions: no row spans the merger's area"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set names [lsort -dictionary [dict keys $members]]
set columns [expr {int(ceil(double([llength $names]) / [llength $rows]))}]
set pitch [expr {($x1 - $x0) / $columns}]
set index 0
foreach name $names {
  set inst [dict get $members $name]
  lassign [lindex $rows [expr {$index % [llength $rows]}]] y orient
  set column [expr {$index / [llength $rows]}]
  set width [[$inst getMaster] getWidth]
  if {$width > $pitch} {
    error "regions: $name is wider than the pitch of the merger's area"
  }
  set x [expr {$x1 - ($column + 1) * $pitch + ($pitch - $width) / 2}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend held $inst
  incr index
}
puts [format "regions: merger area %.2f %.2f %.2f %.2f um, %d cells of u_merge and %d registers reached from rast_ready, %.0f um2, in %d rows of %d" \
  [micron $x0] [micron $y0] [micron $x1] [micron $y1] $merger $reached [expr {$area / 1e6}] [llength $rows] $columns]
