read_db $::env(LPM_ODB)

# every layer that the partition uses is blocked over its whole area, pins aside, so the top
# routes over it on M7 and reaches the pins at the edges
write_abstract_lef -bloat_occupied_layers $::env(LPM_LEF)
