# a partition routed up to M7 would take the top's own layer
export MAX_ROUTING_LAYER = M7
