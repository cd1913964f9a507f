# ==============================================================================
# fastroute.tcl      global routing layers and capacity reserve
# ==============================================================================

# The reserve falls with the layer. M2 and M3 carry the cells' pin access and
# M4 the macro pin exits, while M5 to M7 carry through routes only, with the
# straps already counted as blockages. A flat 0.25 left the upper layers a
# quarter short over the channels and marked edges as overflowed that still
# had free tracks.
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4    0.25
set_global_routing_layer_adjustment M5    0.15
set_global_routing_layer_adjustment M6-M7 0.10

set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
