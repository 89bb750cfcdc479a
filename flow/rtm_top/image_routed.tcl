# Routed top picture

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show the signal wires on M2 to M7 over the cells, without supply, fill and blockages
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Save the whole strip, and the west end with the first partition at a finer scale
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDefUnits]}]
set height [expr {double([[$block getDieArea] dy]) / [$block getDefUnits]}]
set pixels $::env(IMAGE_WIDTH)
save_image -area [list 0 0 $width $height] -resolution [expr {$width / $pixels}] $::env(IMAGE_FILE).strip.png
set west [expr {$width / 8}]
save_image -area [list 0 0 $west $height] -resolution [expr {$west / $pixels}] $::env(IMAGE_FILE).west.png
exit
