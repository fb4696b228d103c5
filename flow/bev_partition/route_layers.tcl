# Global routing layers and capacity

# Layers
# Signals keep to M2 to M6. Clock nets stay on M4 to M6 on their way to the
# leaves, where the tree was estimated on M5.
set_routing_layers -signal M2-M6 -clock M4-M6

# Capacity
# M2 carries most pin access, so the router keeps a quarter of it in hand,
# and M3 and M4 a fifth and a quarter. M5 and M6 carry long wires and no cell
# pins but the supply straps, so they keep less. With the stock quarter on
# every layer the placed design overflowed by 164 tracks, most of them on M6
# over the pin edges of the ray buffer macros.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15

