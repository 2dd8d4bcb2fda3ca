# track reduction for global routing: the platform's on the two lowest layers, where pin access
# needs the room, and less above, where the gap's upright wires to the arbiter crowd
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# hold was repaired after the tree with delay cells to a margin; here repair mends setup on the
# routes' parasitics and hold only where it misses, since delay cells for the margin alone filled
# the band and the router overflowed
set ::env(HOLD_SLACK_MARGIN) 0
