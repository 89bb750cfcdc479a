# Layout picture

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Save the whole die without the row rails and cell pins, which would hide the cells
save_image -width 700 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)
