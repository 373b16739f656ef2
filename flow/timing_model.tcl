source flow/common.tcl

read_db $::env(BUILD)/6_final.odb
set corner $::env(CORNER)
set views $::env(BUILD)/views

# one corner a session, because with several loaded every model takes the
# slow corner's clock-to-output, which hides hold misses at the chip level
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_spef $views/$::env(DESIGN)_$corner.spef

# every driver with a load is annotated; an unloaded one, such as an unused
# SRAM output, has no wire to extract
tee -variable report -quiet {report_parasitic_annotation -report_unannotated}
set block [ord::get_db_block]
set counts 0
set missing {}
set unloaded 0
foreach line [split $report "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    incr counts
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
      error "parasitics: $name is neither a pin nor a port"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing $name
    } else {
      incr unloaded
    }
  }
}
if {$counts != 2} {
  error "parasitics: no counts in report_parasitic_annotation"
}
if {[llength $missing]} {
  error "parasitics: [llength $missing] loaded drivers without parasitics, first [lrange $missing 0 4]"
}
puts "parasitics: every loaded driver annotated, $unloaded unloaded drivers left out"

read_sdc $::env(BUILD)/6_model.sdc
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$corner.lib
