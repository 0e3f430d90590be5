read_db $::env(PICTURE_DATABASE)

# strips, channel cells and the row's own wires
# The strips' obstructions cover every layer up to TopMetal1 and are left out, so that their outlines and the chain
# pins along the abutted edges stay visible. The supply nets would cover the whole row.
save_image -resolution 4.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages false} $::env(PICTURE_FILE)
