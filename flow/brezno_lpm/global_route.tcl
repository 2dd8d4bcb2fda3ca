# track reduction of each signal layer, from layers.mk
foreach entry $::env(TOP_LAYER_ADJUSTMENTS) {
  lassign [split $entry =] layer reduction
  set_global_routing_layer_adjustment $layer $reduction
}

# hold was repaired after the tree with delay cells to a margin; here repair mends setup on the
# routes' parasitics and hold only where it misses, since delay cells for the margin alone filled
# the band and the router overflowed
set ::env(HOLD_SLACK_MARGIN) 0
