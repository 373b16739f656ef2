yosys -import

set build build/flow
if {[info exists ::env(BUILD)] && $::env(BUILD) ne ""} {
  set build $::env(BUILD)
}
file mkdir $build

# sources
set design [exec python3 -c {
import json
design = json.load(open("design.json"))
print(design["top"])
print(" ".join(design["files"]))
print(" ".join(design["macros"]))
}]
lassign [split $design \n] top files macros

# a BANDS trial reads a patched copy of the package and leaves rtl/ untouched
if {[info exists ::env(BANDS_OVERRIDE)] && $::env(BANDS_OVERRIDE) ne ""} {
  set bands $::env(BANDS_OVERRIDE)
  if {$bands ni {8 12 16 20 24}} {
    error "BANDS_OVERRIDE is $bands, and BANDS must be 8, 12, 16, 20 or 24"
  }
  set package rtl/hx_pkg.sv
  set channel [open $package]
  set text [read $channel]
  close $channel
  if {[regsub {(localparam\s+int\s+BANDS\s*=\s*)\d+\s*;} $text "\\1$bands;" text] != 1} {
    error "no single BANDS declaration in $package"
  }
  set patched $build/hx_pkg.sv
  set channel [open $patched w]
  puts -nonewline $channel $text
  close $channel
  set index [lsearch -exact $files $package]
  if {$index < 0} {
    error "$package is not in design.json"
  }
  set files [lreplace $files $index $index $patched]
  log "BANDS = $bands from $patched"
}

# libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stat_libs [list -liberty $cell_lib]
read_liberty -lib $cell_lib
foreach macro $macros {
  set macro_lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -lib $macro_lib
  lappend stat_libs -liberty $macro_lib
}

# elaboration
# one parser thread, so that parsing adds no order of its own (alone, this
# did not make synthesis repeat: see the tie names below)
read_slang --threads 1 --top $top --keep-hierarchy --ignore-assertions {*}$files
hierarchy -check -top $top

# arrays become one register per word before synth can widen them, because
# a widened array names its flops after the wide words and the register
# names then no longer match the RTL's
yosys proc
memory_collect
memory_map

synth -top $top -run :fine
design -save coarse

# abc maps for delay with the classic mapper and sizes gates against the port
# driver and a 6 fF load. the target is the ECO period, so that the same
# netlist can be taken to 7.2 ns.
set delay_ps $::env(SYNTH_DELAY)
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
set abc_script "+[join $::env(SYNTH_ABC_SCRIPT) {;}]"

proc map_cells {} {
  global cell_lib delay_ps constraints abc_script

  # kogge-stone carry trees keep the 24-bit coordinate adds shallow
  synth -run fine:check -noabc -extra-map +/choices/kogge-stone.v
  opt -purge

  # flops named after their registers, for equivalence
  splitnets
  yosys rename -wire {t:$_*DFF*}

  dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2
  opt
  setundef -zero

  abc -liberty $cell_lib -constr $constraints -D $delay_ps -script $abc_script \
    -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_dlygate4sd* -dont_use sg13g2_sighold \
    -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1
  opt_clean -purge
}

proc count {pattern} {
  return [llength [tee -q -s result.string select -list {*}$pattern]]
}

# per unit, mapped with the hierarchy kept
map_cells
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -o $build/1_synth.stat stat {*}$stat_libs -top $top -hierarchy

# flat netlist
design -load coarse
synth -top $top -flatten -run coarse:fine
map_cells

set abc_buffers [count {t:sg13g2_buf_* n:$abc$* %i}]
techmap -map flow/synth/unbuffer.v t:sg13g2_buf_* {n:$abc$*} %i
opt_clean -purge

# one tie per constant pin, as the placed design will have them, and a buffer
# wherever a port would otherwise be an assign
splitnets
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
# ties and port buffers are named after the net that they drive. Syntheses
# of one commit assigned the same tie and buffer cells to their nets in
# different orders (four of four with the default parser, one of eight with
# one parser thread, gave netlists that differ only there), and the names
# then changed placement and everything after it (runs/r29_release.rst)
yosys rename -wire -suffix _tiehi t:sg13g2_tiehi
yosys rename -wire -suffix _tielo t:sg13g2_tielo
yosys rename -wire -suffix _buf t:sg13g2_buf_1

check -assert -mapped
tee -a $build/1_synth.stat stat {*}$stat_libs

# summary
set total [count {t:sg13g2_*}]
set buffers [count {t:sg13g2_buf_*}]
set ties [count {t:sg13g2_tiehi t:sg13g2_tielo}]
set flops [count {t:sg13g2_*df*}]
set macro_count [count {t:RM_IHPSG13_*}]
set logic [expr {$total - $buffers - $ties}]
set summary [join [list \
  "standard cells $total" \
  "logic cells $logic (no buffers or ties)" \
  "flops $flops" \
  "buffers $buffers (abc buffers removed $abc_buffers)" \
  "ties $ties" \
  "macros $macro_count"] \n]
log $summary
set channel [open $build/1_synth.stat a]
puts $channel \n$summary
close $channel

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
