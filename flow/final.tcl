source flow/common.tcl

read_db $::env(FINAL_FROM)

# fillers come after the last global_connect of routing
global_connect
check_supply_pins

write_stage 6_final
write_def $::env(BUILD)/6_final.def

# netlist without physical-only cells
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $::env(BUILD)/6_final.v
