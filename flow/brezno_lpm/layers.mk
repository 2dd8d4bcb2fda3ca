# the router's track reduction on each signal layer: the platform's on the two lowest layers, where
# pin access needs the room, and less above, where the gap's upright wires to the arbiter crowd
TOP_LAYER_ADJUSTMENTS = M2=0.25 M3=0.25 M4=0.15 M5=0.15 M6=0.15 M7=0.15
