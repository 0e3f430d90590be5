read_db $::env(PICTURE_DATABASE)

# cells, memories and the clock nets, without the supply and signal nets that would cover them
save_image -resolution 3.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(PICTURE_FILE)
