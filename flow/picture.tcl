foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros; wires and the supply grid would hide the placement
save_image -resolution 0.25 -display_option {Nets/* false} -display_option {Layers/* false} $::env(PICTURE)
