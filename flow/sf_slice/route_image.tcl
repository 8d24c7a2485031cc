# Pictures of the top at global route, drawn from its DEF: the cells, and
# the routing congestion of a global route with the flow's layer settings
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

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)
save_image -resolution 0.25 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/* false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(CONGESTION_IMAGE)
