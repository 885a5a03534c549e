foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# a placement shows cells and macros, since wires and the supply grid would hide it; a routed layout shows its
# signal wires over them, without fill and the supply grid
if {[info exists ::env(PICTURE_WIRES)]} {
  save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(PICTURE)
} else {
  save_image -resolution 0.25 -display_option {Nets/* false} -display_option {Layers/* false} $::env(PICTURE)
}
