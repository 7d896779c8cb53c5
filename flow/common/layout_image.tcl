read_db $::env(IMAGE_ODB)
save_image -width 400 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false} $::env(IMAGE_PNG)
