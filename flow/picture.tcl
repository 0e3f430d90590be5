read_db $::env(PICTURE_DATABASE)

# cells and memories, without the supply nets that would cover them
save_image -resolution 3.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_FILE)
