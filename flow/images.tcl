read_db $::env(BUILD)/5_1_grt.odb
set images $::env(BUILD)/images
file mkdir $images

# coarse heat maps without single cells, which at this scale only add noise
# and size to the picture. Congestion is drawn from 95% usage up and without
# the macros' hatching, which keeps the hot spots and the file small; the
# macros show as full, since they leave no capacity below Metal5.
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Routing DisplayMin 95
gui::set_heatmap Routing ShowLegend 1

set view {}
foreach {control visible} {
  Instances/StdCells/* false
  Instances/Physical/* false
  Nets/* false
  Layers/* false
  Misc/Instances/Names true
} {
  lappend view -display_option [list $control $visible]
}
save_image -width 800 {*}$view -display_option {{Heat Maps/Placement Density} true} $images/placement.png
save_image -width 800 {*}$view -display_option {{Instances/Macro} false} \
  -display_option {{Heat Maps/Routing Congestion} true} $images/congestion.png
