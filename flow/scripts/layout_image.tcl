# Picture of a placed or routed level, from its DEF
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -width 720 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
