read_db $::env(BUILD)/6_final.odb
set images $::env(BUILD)/images
file mkdir $images

# cells and wires without fillers and supply straps, which at this scale
# would cover the signal routing
set view {}
foreach {control visible} {
  Instances/Physical/* false
  Nets/Power false
  Nets/Ground false
  Misc/Instances/Names true
} {
  lappend view -display_option [list $control $visible]
}
save_image -width 800 {*}$view $images/layout.png
