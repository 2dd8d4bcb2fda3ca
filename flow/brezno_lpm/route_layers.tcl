# track reduction for global routing: the platform's on the two lowest layers, where pin access
# needs the room, and less above, where the gap's upright wires to the arbiter crowd
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
