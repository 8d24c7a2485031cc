# Picture of the placed top, from its DEF
# Drawn without the GUI, so display settings go with save_image. The grid
# and the nets are left out to show the cells, the regions and the macros.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -resolution 0.25 \
  -display_option {Nets/* false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Instances/Physical/* false} \
  $::env(LAYOUT_IMAGE)
