read_db $::env(RESULTS_DIR)/$::env(IMAGE_DATABASE)

# Supply straps would hide the cells at this scale, and the macros' long
# names do not fit their outlines.
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_FILE)
