# =============================================================================
# congestion_picture.tcl  Routing congestion of the global route
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(CONGESTION_DEF)

# The heat map comes from a global route of the clock tree stage's DEF with
# the flow's layers and adjustments.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -allow_congestion

save_image -resolution 0.25 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  $::env(CONGESTION_PICTURE)
