# Layout picture

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Save a small picture of the whole die
save_image -width 900 $::env(IMAGE_FILE)
