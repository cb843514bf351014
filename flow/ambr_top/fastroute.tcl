# Global routing capacity of the top, by layer
#
# The spine carries every east-west wire on M2, M4 and M6 within 11.88 um (floorplan document, section
# Spine tracks). M4 and M6 there hold long straight bus wires with few vias, so they keep 10% of their
# tracks back instead of the platform's 25%, and M2, under the cells' pins, keeps 20%. Of the vertical
# layers, M3 and M5 keep 25%; M7 keeps 10%, since over the slices it carries the pass-through bus,
# 576 straight wires that cross the die from the north edge to the south edge (floorplan document,
# section Top level), the same kind of wiring as M4 and M6 in the spine.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
